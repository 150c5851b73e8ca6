#!/bin/bash
# ----------------------------------------------------------------------------
# heavy.sh  Runs a memory-heavy stage in one of two slots
# ----------------------------------------------------------------------------
# Usage: heavy.sh [VARIABLE=VALUE ...] COMMAND ...
# A top's detailed route takes about 17 GB and an ECO route up to 23 GB (the
# rule check of a partition's ECO route reached 17 and 23 GB in run 309), so
# three at once exceed the machine's 47 GB. A stage waits here until one of
# HEAVY_SLOTS lock files (default 2) is free and holds it while it runs.
# Two such peaks at once with sign-off runs beside them still ran out of
# memory twice in run 309, so a stage also waits, holding its slot, until
# HEAVY_FREE_GB (default 24) of memory are available, as /proc/meminfo
# counts them.
#
# Waiting stages take the slots in the order in which they came: each
# leaves a ticket named by its arrival time and process id, and only the
# oldest ticket of a live process may take a free slot. Taken at random, a
# top's detailed route waited 85 minutes behind four stages that came after
# it in run 310.
slots="${HEAVY_SLOTS:-2}"
locks="${HEAVY_LOCKS:-build/locks}"
free_gb="${HEAVY_FREE_GB:-24}"
poll="${HEAVY_POLL:-10}"
mkdir -p "$locks/queue"

available_gb() {
    awk '$1 == "MemAvailable:" { printf "%d", $2 / 1048576 }' /proc/meminfo
}

# A process's start time, in clock ticks since boot, so that a ticket of a
# process that has gone is not taken for a later process with its id
started() {
    local stat
    stat="$(cat "/proc/$1/stat" 2>/dev/null)" || return 1
    set -- ${stat##*) }
    echo "${20}"
}

# The ticket is written aside and renamed into the queue, so that no other
# stage reads it half written and takes it for a dead one
ticket="$locks/queue/$(date +%s%N).$$"
write_ticket() {
    started $$ > "$locks/queue/.$$" && mv "$locks/queue/.$$" "$ticket"
}
write_ticket
trap 'rm -f "$ticket" "$locks/queue/.$$"' EXIT

# The oldest ticket whose process still lives; a ticket of a process that
# has gone (ended by a signal before its trap) is removed.
first_in_queue() {
    local name pid start
    for name in $(ls "$locks/queue" | sort); do
        pid="${name##*.}"
        start="$(started "$pid")"
        if [ -n "$start" ] && [ "$start" = "$(cat "$locks/queue/$name" 2>/dev/null)" ]; then
            [ "$locks/queue/$name" = "$ticket" ]
            return
        fi
        rm -f "$locks/queue/$name"
    done
    return 1
}

while :; do
    [ -e "$ticket" ] || write_ticket
    if first_in_queue; then
        for ((slot = 1; slot <= slots; slot++)); do
            exec {handle}>"$locks/heavy_$slot.lock"
            if flock -n "$handle"; then
                rm -f "$ticket"
                while [ "$(available_gb)" -lt "$free_gb" ]; do
                    sleep "$poll"
                done
                env "$@"
                exit $?
            fi
            exec {handle}>&-
        done
    fi
    sleep "$poll"
done

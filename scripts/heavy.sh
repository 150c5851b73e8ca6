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
slots="${HEAVY_SLOTS:-2}"
locks="${HEAVY_LOCKS:-build/locks}"
free_gb="${HEAVY_FREE_GB:-24}"
mkdir -p "$locks"

available_gb() {
    awk '$1 == "MemAvailable:" { printf "%d", $2 / 1048576 }' /proc/meminfo
}

while :; do
    for ((slot = 1; slot <= slots; slot++)); do
        exec {handle}>"$locks/heavy_$slot.lock"
        if flock -n "$handle"; then
            while [ "$(available_gb)" -lt "$free_gb" ]; do
                sleep 10
            done
            env "$@"
            exit $?
        fi
        exec {handle}>&-
    done
    sleep 10
done

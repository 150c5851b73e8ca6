#!/bin/bash
# ----------------------------------------------------------------------------
# heavy.sh  Runs a memory-heavy stage in one of two slots
# ----------------------------------------------------------------------------
# Usage: heavy.sh [VARIABLE=VALUE ...] COMMAND ...
# A top's detailed route takes about 17 GB and an ECO route up to 23 GB, so
# three at once exceed the machine's 47 GB. A stage waits here until one of
# HEAVY_SLOTS lock files (default 2) is free and holds it while it runs.
slots="${HEAVY_SLOTS:-2}"
locks="${HEAVY_LOCKS:-build/locks}"
mkdir -p "$locks"

while :; do
    for ((slot = 1; slot <= slots; slot++)); do
        exec {handle}>"$locks/heavy_$slot.lock"
        if flock -n "$handle"; then
            env "$@"
            exit $?
        fi
        exec {handle}>&-
    done
    sleep 10
done

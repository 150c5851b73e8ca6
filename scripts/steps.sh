# ----------------------------------------------------------------------------
# steps.sh  Named steps with a log each and a closing tally
# ----------------------------------------------------------------------------
# Sourced by ci.sh and signoff.sh, which set step_label and step_out first.
# A step passes on exit status 0 and, where step_verdict is set, a signoff
# command's step (also one behind a wrapper) needs a last line that
# step_verdict matches.
passed=0
failed=0
failures=()
step_verdict="${step_verdict:-}"

step() {
    local name="$1"
    shift
    local log="$step_out/$name.log"
    local start=$SECONDS
    "$@" >"$log" 2>&1
    local status=$?
    # A signoff command, also behind a wrapper such as flock, is judged by
    # its verdict line
    local judged=0 word
    for word in "$@"; do
        [ "$word" = signoff ] && judged=1
    done
    if [ "$status" -eq 0 ] && { [ -z "$step_verdict" ] || [ "$judged" = 0 ] || tail -n 1 "$log" | grep -Eq "$step_verdict"; }; then
        passed=$((passed + 1))
        echo "$step_label: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$step_label: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

step_tally() {
    echo
    if [ "$failed" -ne 0 ]; then
        echo "$step_label: failed steps: ${failures[*]}"
    fi
    echo "$step_label: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# Adds in the tallies of chains that ran in the background, each of which
# wrote step_out/NAME.tally; a chain without one counts as failed.
add_chains() {
    local chain tally chain_passed chain_failed chain_failures
    for chain in "$@"; do
        tally="$step_out/$chain.tally"
        if [ ! -s "$tally" ]; then
            failed=$((failed + 1))
            failures+=("$chain")
            echo "$step_label: FAIL $chain (no tally)"
            continue
        fi
        read -r chain_passed chain_failed chain_failures < "$tally"
        passed=$((passed + chain_passed))
        failed=$((failed + chain_failed))
        failures+=($chain_failures)
    done
}

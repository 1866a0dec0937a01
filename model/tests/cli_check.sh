#!/bin/sh
# Run hilmodel on the committed cases and check that bad input fails
program=$1
out=$2
cases=tests/cases/model
mkdir -p "$out"
pass=0
fail=0

report() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"; pass=$((pass + 1))
    else
        echo "FAIL $2"; fail=$((fail + 1))
    fi
}

echo "running hilmodel on one_leg"
"$program" --image $cases/one_leg.img --image $cases/one_leg_b.img --stimulus $cases/one_leg.stim --out "$out" 2> "$out/run.log"
status=$?
cat "$out/run.log"
report $status "one_leg runs"

python3 model/tests/check_cli_outputs.py "$out"
report $? "one_leg outputs"

echo "checking a run without the second bank, which must not match"
mkdir -p "$out/no_swap"
"$program" --image $cases/one_leg.img --stimulus $cases/one_leg.stim --out "$out/no_swap" 2> "$out/no_swap/run.log"
python3 model/tests/check_cli_outputs.py "$out/no_swap" > "$out/no_swap/check.log"
status=$?
tail -1 "$out/no_swap/check.log"
[ $status -ne 0 ]
report $? "checker catches a wrong run"

echo "running hilmodel on refused_rows, which must halt on a plant fault at step 0"
mkdir -p "$out/refused"
"$program" --image $cases/refused_rows.img --stimulus $cases/one_leg.stim --out "$out/refused" 2> "$out/refused/run.log"
status=$?
tail -1 "$out/refused/run.log"
[ $status -eq 2 ] && grep -q "^0,plant_fault,0," "$out/refused/events.csv"
report $? "refused_rows faults"

for bad in bad_time_order bad_image_line; do
    echo "running hilmodel on $bad, which must be refused"
    if [ $bad = bad_image_line ]; then
        "$program" --image $cases/$bad.img --stimulus $cases/one_leg.stim --out "$out" 2> "$out/$bad.log"
    else
        "$program" --image $cases/one_leg.img --stimulus $cases/$bad.stim --out "$out" 2> "$out/$bad.log"
    fi
    status=$?
    grep -m1 error "$out/$bad.log"
    [ $status -eq 1 ] && grep -q "error" "$out/$bad.log"
    report $? "$bad refused"
done

echo "$pass passed, $fail failed"
[ $fail -eq 0 ]

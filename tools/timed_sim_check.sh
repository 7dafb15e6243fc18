#!/bin/bash
# LOG REPORT FROM_PS: fails unless the SDF was read whole and no timing check
# failed from FROM_PS on
log=$1
report=$2
from=$3

[ -f "$log" ] || { echo "timing: no log $log"; exit 1; }
[ -f "$report" ] || { echo "timing: no violation report $report"; exit 1; }
[[ "$from" =~ ^[0-9]+$ ]] || { echo "timing: no start time for the checks"; exit 1; }

# a file that cannot be read or a row that matches no instance is only a warning
if grep -E "warning.*(SDF|\.sdf\b)" "$log"; then
    echo "timing: the SDF was not annotated whole"
    exit 1
fi

# the summary line counts what the report must list
summary=$(grep -o "^\[tchk\] timing checks (notifier x-injection ON, unit 1ps): [0-9]* violation" "$log")
[ -n "$summary" ] || { echo "timing: no summary of the timing checks with x-injection in $log"; exit 1; }
counted=$(echo "$summary" | awk '{print $(NF - 1)}')

awk -F'\t' -v from="$from" -v counted="$counted" '
    NR == 1 {
        if ($0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") {
            print "timing: unknown report header: " $0; bad = 1; exit
        }
        next
    }
    NF != 8 || $1 !~ /^[0-9]+$/ { print "timing: unparsed report row: " $0; bad = 1; exit }
    $1 < from { early++; next }
    {
        late++
        key = $4 " on " $2 " (" $3 ")"
        if (!(key in seen)) { order[++keys] = key; first[key] = $1 }
        if ($1 < first[key]) first[key] = $1
        seen[key]++
    }
    END {
        if (bad) exit 1
        if (NR == 0) { print "timing: the violation report is empty"; exit 1 }
        if (early + late != counted) {
            printf "timing: the report lists %d violations, the run counted %d\n", early + late, counted; exit 1
        }
        printf "timing: %d violations before %d ps, %d from then on\n", early, from, late
        for (row = 1; row <= keys && row <= 100; row++) {
            printf "timing: %d %s, first at %d ps\n", seen[order[row]], order[row], first[order[row]]
        }
        if (keys > 100) printf "timing: %d more checks with violations\n", keys - 100
        exit late > 0
    }' "$report"

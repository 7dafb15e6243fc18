# drops the checks that an asynchronous input must be allowed to break: data
# into the first stage of each synchronizer, and the release of the
# asynchronous reset into both stages of each reset synchronizer. The SDF is
# read twice: the first pass finds the reset synchronizers by their second
# stage.
FNR == NR {
    if (match($0, /\(INSTANCE .*\\\.held\\\$/)) {
        name = $2
        sub(/\\\.held\\\$.*/, "", name)
        reset_sync[name] = 1
    }
    next
}
/\(INSTANCE / {
    name = $2
    first_stage = sub(/\\\.meta\\\$.*/, "", name)
    if (!first_stage) {
        name = $2
        sub(/\\\.held\\\$.*/, "", name)
    }
    reset_stage = (name in reset_sync)
}
reset_stage && /\((RECOVERY|REMOVAL) \(posedge RESET_B\)/ {
    dropped++
    next
}
first_stage && /\((SETUP|HOLD) \((posedge|negedge) D\)/ {
    dropped++
    next
}
{ print }
END {
    printf "sdf_async: %d reset synchronizers, %d checks dropped\n", length(reset_sync), dropped > "/dev/stderr"
    if (dropped == 0) exit 1
}

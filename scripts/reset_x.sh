#!/bin/bash
# usage: scripts/reset_x.sh OUT_DIR [CASE.v]
set -u
out=$1
case_file=${2:-}

fail() {
    echo "FAIL reset_x: $1"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
    || fail "cannot read the file list of design.json"
for file in tests/reset_x_tb.v $rtl macros/*.v $case_file; do
    test -f "$file" || fail "$file not found"
done
mkdir -p "$out"

tops="-s reset_x_tb"
if [ -n "$case_file" ]; then
    tops="$tops -s $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -n 1)"
fi
iverilog -g2005 -o "$out/reset_x.vvp" $tops tests/reset_x_tb.v $rtl macros/*.v $case_file > "$out/compile.log" 2>&1 \
    || fail "iverilog failed, see $out/compile.log"
timeout 300 vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation ran over 300 s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/simulation.log"

grep -E "^(PASS|FAIL) " "$out/simulation.log"
grep -q "^RESET_X END" "$out/simulation.log" || fail "the simulation did not finish, see $out/simulation.log"
test "$(grep -c "^PASS " "$out/simulation.log")" -eq 8 || exit 1
! grep -q "^FAIL " "$out/simulation.log"

#!/usr/bin/env bash
# ============================================================================
# run.sh    Equivalence of a flow netlist with the RTL
# ============================================================================

set -euo pipefail

netlist=$(realpath "$1")
work=$2
selftest=${3:-}
threads=4
budget=1800
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

if [ ! -f "$netlist" ]; then
  echo "check_equiv: FAIL, no netlist at $1"
  exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Inner stages of synthesis
# ----------------------------------------------------------------------------

# The stages do not change the netlist, so the flow's own script runs again
# with them switched on, and the hints serve only if both netlists match.
stages_dir=$SYNTH_DIR/stages
if [ ! -d "$stages_dir" ] && cmp -s "$work/synth/$DESIGN.v" "$SYNTH_DIR/$DESIGN.v" && [ -d "$work/synth/stages" ]; then
  stages_dir=$work/synth/stages
fi
if [ ! -d "$stages_dir" ]; then
  mkdir -p "$work/synth"
  SLOW_LIBS="$SYNTH_SLOW_LIBS" SYNTH_DIR=$work/synth THREADS=$threads gatesyn "$here/stages.tcl" > "$work/synth/synth.log" 2>&1
  if cmp -s "$work/synth/$DESIGN.v" "$SYNTH_DIR/$DESIGN.v"; then
    stages_dir=$work/synth/stages
  else
    echo "check_equiv: note, the rerun of synthesis differs from the flow's netlist, no hints"
    stages_dir=""
  fi
fi
if [ -n "$stages_dir" ]; then
  cp -r "$stages_dir" "$work/in/stages"
else
  mkdir -p "$work/in/stages"
fi

# ----------------------------------------------------------------------------
# Reference without the scan outputs
# ----------------------------------------------------------------------------

libraries=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" --remove-port scan_out --threads $threads \
  --findings "$work/reference.findings" -o "$work/in/reference.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

python3 - "$netlist" "$work/in/netlist.v" "$selftest" <<'EOF'
import re
import sys

source, target, selftest = sys.argv[1:4]
text = open(source).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)

# Damaged copy: the output in_ready is inverted. A gate changed deep in the
# logic can be masked, and the proof then searches to its budget.
if selftest == "--selftest":
    text, count = re.subn(r"\(\s*in_ready\s*\)", "(in_ready_damaged)", text)
    if count == 0:
        sys.exit("no connection of in_ready to damage")
    text = re.sub(r"(\boutput\s+in_ready\s*;)", r"\1\n wire in_ready_damaged;", text, count=1)
    text = re.sub(r"\bendmodule\b", "  assign in_ready = ~in_ready_damaged;\nendmodule", text, count=1)
open(target, "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The RTL reads past the end of a few arrays, which the reference writes as
# x. Such an x must be free to take any value, or no netlist can match it.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/reference.findings"; then
  golden_x=dont_care
  echo "check_equiv: note, the reference holds x ($(grep -c -E '^(x|undriven) ' "$work/reference.findings") findings), so golden_x is dont_care"
fi

liberty=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$DESIGN|" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
cd "$root"

if [ "$status" -eq 0 ]; then
  echo "check_equiv: PASS, $(basename "$netlist") equals the RTL (eqcheck exit 0)"
  exit 0
fi
echo "check_equiv: FAIL, eqcheck exit $status, see $work/run.log"

# Only exit 1 reports a difference. A damaged netlist that ends otherwise,
# unread or undecided, has not been seen to fail.
if [ -n "$selftest" ] && [ "$status" -ne 1 ]; then
  exit 2
fi
exit 1

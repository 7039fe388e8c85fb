#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py    Clock-path slew limit in the constraints
# ============================================================================

import re
import sys

selftest = "--selftest" in sys.argv
constraints = sys.stdin.read()
limits = re.findall(r"^\s*set_max_transition\b.*-clock_path.*$", constraints, flags=re.M)

# A limit set in the constraints must be measured on the final layout at
# every corner and mode, which this check does not do, so it fails then.
if limits:
    print(f"check_clock_slew: FAIL, the constraints limit the clock-path slew and nothing measures it: {limits[0].strip()}")
    ok = False
else:
    print("check_clock_slew: PASS, the constraints set no clock-path slew limit, so none is measured")
    ok = True

if selftest:
    print(f"check_clock_slew: self-test {'FAIL' if ok else 'PASS'}")
    sys.exit(1 if ok else 0)
sys.exit(0 if ok else 1)

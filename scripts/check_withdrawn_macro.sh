#!/bin/sh
# Fails when any netlist of either level references the withdrawn 1024x64 SRAM.
# Arguments: netlists to check; without any, every netlist under build/.

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

if [ $# -eq 0 ]; then
  set -- $(find -L build/evb_group build/evb_group-pages* build/shilka_evb build/signoff \
             -name '*.v' 2>/dev/null | sort)
fi
if [ $# -eq 0 ]; then
  echo "check_withdrawn_macro: FAIL, no netlist found to check"
  exit 1
fi

status=0
for netlist in "$@"; do
  if [ ! -r "$netlist" ]; then
    echo "check_withdrawn_macro: FAIL, cannot read $netlist"
    status=1
  elif grep -q -w "$withdrawn" "$netlist"; then
    echo "check_withdrawn_macro: FAIL, $netlist references $withdrawn"
    status=1
  fi
done

# The run-time platform must not offer the withdrawn views either
if [ -d build/platform ] && find build/platform -name "$withdrawn*" | grep -q .; then
  echo "check_withdrawn_macro: FAIL, build/platform still holds views of $withdrawn"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "check_withdrawn_macro: PASS, $# netlists, none references $withdrawn"
fi
exit $status

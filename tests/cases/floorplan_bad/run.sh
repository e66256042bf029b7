#!/bin/bash
# check_floorplan.py must reject each bad floorplan for its own fault.
set -u
placed=$1 entering=$2 kit=$3 work=$4
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
mkdir -p "$work"
python3 "$here/make_bad.py" "$placed" "$work" || exit 1

failed=0
expect_fail() {
  local def=$1 pattern=$2
  if python3 "$root/scripts/check_floorplan.py" --placed "$def" --entering "$entering" \
      --setup "$root/flow/setup.tcl" --kit "$kit" > "$work/$(basename "$def" .def).log"; then
    echo "FAIL  $(basename "$def"): passed"
    failed=1
  elif grep -q "^FAIL  $pattern" "$work/$(basename "$def" .def).log"; then
    echo "pass  $(basename "$def"): rejected ($pattern)"
  else
    echo "FAIL  $(basename "$def"): rejected, but not for '$pattern'"
    failed=1
  fi
}

expect_fail "$work/macro_unturned.def" "u_gen_a turned"
expect_fail "$work/pin_west.def" "[0-9]* signal pins on their planned edges"
expect_fail "$work/rx_clk_west.def" "[0-9]* signal pins on their planned edges"
exit $failed

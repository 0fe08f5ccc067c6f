#!/bin/bash
# Release 1.2.2: the metal-only ECO stage of a grade, run by make eco-layout
# from the project's root with BUILD_DIR set and LAYOUT_RUN, the layout
# command. doc/flow.rst, section Metal-only ECO, gives the method:
#   1. eco/run_to_limit.tcl: the edits on the grade's final database, written
#      as eco_edit.def, with the changed nets and their pins (eco_nets.txt);
#   2. scripts/eco_scratch.py scratch: the scratch design, every other net held;
#   3. eco/route_lower.tcl: the changed nets routed on M4 and below;
#   4. scripts/eco_scratch.py splice: their routes written back, their wires
#      above M4 kept;
#   5. eco/write_back.tcl: the result read back, checked and written as
#      eco.odb, eco.def and eco.v.
# A try whose changed nets do not route on M4 and below runs again without
# the spares on them, up to three tries in all; then the stage fails.
set -u
: "${BUILD_DIR:?}" "${LAYOUT_RUN:?}"
eco_dir=$BUILD_DIR/eco/flow
mkdir -p "$eco_dir"
rm -f "$eco_dir"/eco.def "$eco_dir"/eco.odb "$eco_dir"/eco.v "$eco_dir"/eco_spliced.def
avoid=""
for try in 1 2 3; do
  echo "eco: try $try${avoid:+, without$avoid}"
  ECO_AVOID_SPARES="$avoid" $LAYOUT_RUN eco/run_to_limit.tcl > "$eco_dir/eco.log" 2>&1 \
    || { tail -20 "$eco_dir/eco.log"; exit 1; }
  lefs=$(cat "$eco_dir/lef_files.txt")
  python3 scripts/eco_scratch.py scratch "$eco_dir/eco_edit.def" "$eco_dir/eco_nets.txt" $lefs \
    --out "$eco_dir/eco_scratch.def" --report "$eco_dir/eco_scratch.rpt" || exit 1
  if $LAYOUT_RUN eco/route_lower.tcl > "$eco_dir/eco_route.log" 2>&1; then
    grep -h "^eco:" "$eco_dir/eco_route.log"
    break
  fi
  grep -h "^eco:" "$eco_dir/eco_route.log" || tail -20 "$eco_dir/eco_route.log"
  spares=$(cat "$eco_dir/eco_unrouted_spares.txt" 2>/dev/null)
  if [ -z "$spares" ] || [ "$try" = 3 ]; then
    echo "eco: the changed nets do not route on M4 and below"
    exit 1
  fi
  avoid="$avoid $spares"
done
python3 scripts/eco_scratch.py splice "$eco_dir/eco_edit.def" "$eco_dir/eco_scratch.def" \
  "$eco_dir/eco_scratch_routed.def" "$eco_dir/eco_nets.txt" $lefs --out "$eco_dir/eco_spliced.def" || exit 1
$LAYOUT_RUN eco/write_back.tcl > "$eco_dir/eco_write_back.log" 2>&1 \
  || { grep -h "^eco:" "$eco_dir/eco_write_back.log"; tail -20 "$eco_dir/eco_write_back.log"; exit 1; }
echo "eco: tries $try, $(grep -c '^spare ' "$eco_dir/eco.rpt") spare cells and 1 spare gate taken"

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
# the spares on them, and so does a try that leaves a dead end where a spare
# pin left a net whose wires above M4 reach it, since those wires are held.
# After five tries in all the stage fails.
set -u
: "${BUILD_DIR:?}" "${LAYOUT_RUN:?}"
eco_dir=$BUILD_DIR/eco/flow
mkdir -p "$eco_dir"
rm -f "$eco_dir"/eco.def "$eco_dir"/eco.odb "$eco_dir"/eco.v "$eco_dir"/eco_spliced.def
avoid=""
for try in 1 2 3 4 5; do
  echo "eco: try $try${avoid:+, without$avoid}"
  ECO_AVOID_SPARES="$avoid" $LAYOUT_RUN eco/run_to_limit.tcl > "$eco_dir/eco.log" 2>&1 \
    || { tail -20 "$eco_dir/eco.log"; exit 1; }
  lefs=$(cat "$eco_dir/lef_files.txt")
  python3 scripts/eco_scratch.py scratch "$eco_dir/eco_edit.def" "$eco_dir/eco_nets.txt" $lefs \
    --out "$eco_dir/eco_scratch.def" --report "$eco_dir/eco_scratch.rpt" || exit 1
  if ! $LAYOUT_RUN eco/route_lower.tcl > "$eco_dir/eco_route.log" 2>&1; then
    grep -h "^eco:" "$eco_dir/eco_route.log" || tail -20 "$eco_dir/eco_route.log"
    spares=$(cat "$eco_dir/eco_unrouted_spares.txt" 2>/dev/null)
    if [ -z "$spares" ] || [ "$try" = 5 ]; then
      echo "eco: the changed nets do not route on M4 and below"
      exit 1
    fi
    avoid="$avoid $spares"
    continue
  fi
  grep -h "^eco:" "$eco_dir/eco_route.log"
  python3 scripts/eco_scratch.py splice "$eco_dir/eco_edit.def" "$eco_dir/eco_scratch.def" \
    "$eco_dir/eco_scratch_routed.def" "$eco_dir/eco_nets.txt" $lefs --out "$eco_dir/eco_spliced.def" || exit 1
  if $LAYOUT_RUN eco/write_back.tcl > "$eco_dir/eco_write_back.log" 2>&1; then
    echo "eco: tries $try, $(grep -c '^spare ' "$eco_dir/eco.rpt") spare cells and 1 spare gate taken"
    exit 0
  fi
  grep -h "^eco:" "$eco_dir/eco_write_back.log"
  # The spares whose pins left the nets with dead ends
  dead=$(awk '$1 == "DeadEnd" { print $2 }' "$eco_dir/eco_write_back.log" | sort -u)
  spares=$(for net in $dead; do
    awk -v net="$net" '$1 == "lost" && $2 == net { split($3, pin, "/"); if (pin[1] ~ /^spare_/) print pin[1] }' \
      "$eco_dir/eco_nets.txt"
  done | sort -u | tr '\n' ' ')
  if [ -z "$dead" ] || [ -z "$spares" ] || [ "$try" = 5 ]; then
    tail -20 "$eco_dir/eco_write_back.log"
    exit 1
  fi
  echo "eco: dead ends on$(echo $dead | sed 's/^/ /') where$(echo " $spares" | sed 's/ *$//') left"
  avoid="$avoid $spares"
  rm -f "$eco_dir"/eco_spliced.def
done
exit 1

#!/bin/sh
# usage: scripts/eco_held_route.sh RELEASE.def LAYOUT.def OUT_PREFIX NETS.txt [MORE_NETS.txt..]
# routes the nets of NETS.txt in a scratch session with every other net held, splices their wiring into the layout,
# reads it back as OUT_PREFIX.odb and .def, and checks every held net against the release; the held check also
# allows the nets of MORE_NETS.txt, routed in earlier rounds; OUT_PREFIX_nets.txt keeps the list as the database
# spells it
set -e
release=$1
layout=$2
out=$3
nets=$4
shift 4
laypnr=${LAYPNR:-laypnr -exit}
if [ -s "$nets" ]; then
  python3 scripts/def_splice.py cells --release "$release" --layout "$layout" --out "${out}_new_cells.txt"
  env ROUTE_DEF="$layout" ROUTE_NETS="$nets" BASE_DEF="${out}_base.def" ROUTED_DEF="${out}_scratch.def" \
    MOVABLE_CELLS="${out}_new_cells.txt" MOVED_CELLS="${out}_moved.txt" LISTED_NETS="${out}_nets.txt" \
    ROUTE_DRC="${out}_scratch_drc.rpt" \
    $laypnr flow/eco_route.tcl > "${out}_scratch.log" 2>&1 || { tail -20 "${out}_scratch.log"; exit 1; }
  grep '^eco route: [0-9r]' "${out}_scratch.log"
  python3 scripts/def_splice.py splice --base "${out}_base.def" --routed "${out}_scratch.def" --nets "${out}_nets.txt" \
    --cells "${out}_moved.txt" --out "${out}_spliced.def"
  spliced="${out}_spliced.def"
else
  # nothing to route: the layout is read back as it is
  echo "eco route: no nets to route"
  : > "${out}_nets.txt"
  spliced=$layout
fi
env SPLICED_DEF="$spliced" OUT_BASE="$out" $laypnr flow/eco_read.tcl > "${out}_read.log" 2>&1 || \
  { tail -20 "${out}_read.log"; exit 1; }
held_nets=""
for file in "${out}_nets.txt" "$@"; do
  held_nets="$held_nets --nets $file"
done
python3 scripts/def_splice.py held --release "$release" --layout "$out.def" $held_nets --report "${out}_held.rpt"

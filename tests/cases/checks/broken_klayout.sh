#!/usr/bin/env bash
# ==========================================================================
# broken_klayout.sh   Stand-in for KLayout that ends its deck run badly
# ==========================================================================

# BROKEN_KLAYOUT picks the fault: garbled prints the deck's last rule and
# writes a report that is not one, and shapeless writes a marker without
# a shape.
report=
for argument in "$@"; do
    case $argument in
        report=*) report=${argument#report=} ;;
    esac
done
echo "Executing rule Ant.i"
case ${BROKEN_KLAYOUT:-garbled} in
    garbled) echo "no markers" > "$report" ;;
    shapeless)
        cat > "$report" <<'XML'
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <items>
  <item>
   <category>'Ant.b_Metal3'</category>
   <values>
    <value>[#sum_m1_m3] float: 250</value>
   </values>
  </item>
 </items>
</report-database>
XML
        ;;
esac

#!/bin/sh
# ==============================================================================
# flow_views.sh  Run-time copies of the SRAM views
# ==============================================================================
set -eu

out=${1:?usage: flow_views.sh OUTPUT_FOLDER}
name=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# Antenna gate area on every input pin, so that the router protects the nets
# that end on the macro. The kit's LEF states none.
awk '
  { print }
  /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
  END { if (added == 0) exit 1 }
' "$kit/lef/$name.lef" > "$out/$name.lef.tmp"
mv "$out/$name.lef.tmp" "$out/$name.lef"

# The 0.04 ns slew limit on the address and mask pins is the edge of the
# characterized table, which no driver meets at the slow corner; the SDC sets
# the limit that the flow repairs to.
grep -c 'max_transition *: *0.04;' "$kit/lib/${name}_TT_1p8V_25C.lib" > /dev/null
sed '/max_transition *: *0.04;/d' "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib.tmp"
mv "$out/${name}_TT_1p8V_25C.lib.tmp" "$out/${name}_TT_1p8V_25C.lib"

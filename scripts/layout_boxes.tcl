# ==============================================================================
# layout_boxes.tcl  Instance boxes of a layout for the picture
# ==============================================================================
# Usage: DB=place.odb OUT=boxes.tsv openroad -exit -no_init layout_boxes.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]

# Die and core
set die [$block getDieArea]
puts $out [format "die\t-\t%.2f\t%.2f\t%.2f\t%.2f" \
    [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

# Instances, without taps and fill
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match "*tap*" [$master getName]] || [string match "*fill*" [$master getName]]} continue
    set box [$inst getBBox]
    set kind [expr {$type eq "BLOCK" ? "macro" : "cell"}]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind [$inst getName] \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
close $out

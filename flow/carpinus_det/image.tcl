# Outlines of the placed top, for its picture

read_db $::env(TOP_IN)
set block [ord::get_db_block]

# Write the die, the partitions, the cells and the pins, one box a line
set out [open $::env(TOP_OUT) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "partition" : "cell"}]
    puts $out "$kind\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $out "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out

source flow/setup.tcl
read_db $::env(FLOW_IN)/route.odb
set block [ord::get_db_block]

# two new cells of one master trade places, which leaves the placement legal and the wires on the wrong pins
set first ""
foreach inst [$block getInsts] {
    if {![string match eco2_* [$inst getName]]} {
        continue
    }
    if {$first eq ""} {
        set first $inst
    } elseif {[[$inst getMaster] getName] eq [[$first getMaster] getName]} {
        set second $inst
        break
    }
}
if {![info exists second]} {
    error "no two new cells of one master"
}
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
set orient1 [$first getOrient]
set orient2 [$second getOrient]
$first setLocation $x2 $y2
$first setOrient $orient2
$second setLocation $x1 $y1
$second setOrient $orient1
puts "[$first getName] and [$second getName] trade places"
write_db $::env(FLOW_OUT)/route.odb

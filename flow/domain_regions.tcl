# DOMAIN REGIONS
# Each entry of DOMAIN_REGIONS names a clock and a box in um. The flops of that clock are held inside
# the box from the timing-driven placement on, and their logic follows them by wire length. Nothing
# else is kept out. Flops are assigned to clocks as the scan chains are, by tracing their clock pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {clock llx lly urx ury} $::env(DOMAIN_REGIONS) {
    if {![dict exists $flops $clock]} {
        utl::error FLW 940 "No flops of $clock for its region."
    }
    set region [odb::dbRegion_create $block ${clock}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    set group [odb::dbGroup_create $region ${clock}_flops]
    set moved 0
    foreach inst [dict get $flops $clock] {
        $group addInst $inst
        lassign [$inst getLocation] x y
        if {$x < $llx * $dbu || $x > $urx * $dbu || $y < $lly * $dbu || $y > $ury * $dbu} {
            incr moved
        }
    }
    puts "Regions: [llength [dict get $flops $clock]] $clock flops held in ($llx, $lly) to ($urx, $ury), $moved of them outside it now"
}

# Plants a core outline far off the utilization target, in a copy of the first scan netlist.
source [file join [file dirname [info script]] .. common.tcl]
read_libraries
read_db [file join $results_dir 2_3_scan.odb]
set block [ord::get_db_block]

# Die and rows stretched to half again their width, which takes utilization from about 53% to 35%
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dx] / 2}] [$die yMax]]
foreach row [$block getRows] {
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set sites [expr {3 * [$row getSiteCount] / 2}]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
}

write_def [file join $results_dir selftest outline.def]

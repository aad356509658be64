# Count clock cells from each clock port to the sinks by threshold: cells that drive a net
# (buffers, inverters, clock gates) and dummy loads (an output without a net)
# Written for the specification's threshold voltage mix; reads CLOCK_CELLS_DB.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CLOCK_CELLS_DB)
set block [ord::get_db_block]
set path [dict create]
set dummy [dict create]
set seen [dict create]
set queue {}
foreach port {clk_core clk_fab clk_stage} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} { continue }
        set inst [$it getInst]
        set m [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|HB|CKINV)} $m]} { continue }
        set name [$inst getName]
        if {[dict exists $seen $name]} { continue }
        dict set seen $name 1
        regexp {_ASAP7_75t_(\w+)$} $m -> vt
        set driven 0
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet]; set driven 1 }
        }
        if {$driven} { dict incr path $vt } else { dict incr dummy $vt }
    }
}
puts "CLOCKCELLS driving: $path; dummy loads: $dummy"

# Netlist tracing for the scan stages

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The port or cell that clocks a register, through buffers, inverters and
# clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set cell [$driver getInst]
        if {[is_repeater $cell]} {
            set net [[lindex [input_pins $cell] 0] getNet]
        } elseif {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
}

# Whether a clock gate sits between the register and its clock port
proc clock_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return 1
        }
        if {![is_repeater $cell]} {
            return 0
        }
        set net [[lindex [input_pins $cell] 0] getNet]
    }
    return 0
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The register or port behind a data pin, through buffers and inverters, and
# whether every net on the way feeds nothing else.
proc data_source {iterm} {
    set net [$iterm getNet]
    set single 1
    while {$net ne "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            set single 0
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" 0]
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return [list $cell $single]
        }
        set net [[lindex [input_pins $cell] 0] getNet]
    }
    return [list "" 0]
}

# Whether a flop is a stage of a sync_cell or reset_sync instance
proc is_synchroniser {inst} {
    return [regexp {\.(stage|release_stage)\\?\[\d+\\?\](\\?\[\d+\\?\])?(\$_DFF\w*)?$} [$inst getName]]
}

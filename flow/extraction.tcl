# ----------------------------------------------------------------
# extraction.tcl
# Parasitics of a routed database at both corners
# ----------------------------------------------------------------

# The database keeps the cut resistances that the platform's RC settings
# gave it, a tenth of the technology LEF's. Extraction takes the LEF's, as
# sign-off does, so they are read from the LEF itself.
proc lef_cut_resistances {lef} {
    set resistances [dict create]
    set layer ""
    set type ""
    set stream [open $lef]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $stream
    if {[dict size $resistances] == 0} {
        error "no cut resistance found in $lef"
    }
    return $resistances
}

# A copy of a parasitics file whose capacitance unit is scaled. Sign-off
# times the slow corner with 12 % more wire capacitance and the fast one
# with 12 % less, and the timing of the flow follows it.
proc scale_capacitance {from to scale} {
    set in  [open $from]
    set out [open $to w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        error "$from has no capacitance unit of 1 PF"
    }
    fcopy $in $out
    close $in
    close $out
}

# Writes PREFIX.spef (nominal), PREFIX_slow.spef and PREFIX_fast.spef.
proc extract_corners {lef rules prefix} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [lef_cut_resistances $lef] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name of $lef is not in the database"
        }
        puts [format "extraction: %-8s %6.2f ohm per cut, database had %6.2f" $name $ohms [$layer getResistance]]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef
    scale_capacitance $prefix.spef ${prefix}_slow.spef 1.12
    scale_capacitance $prefix.spef ${prefix}_fast.spef 0.88
}

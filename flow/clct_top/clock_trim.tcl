# ----------------------------------------------------------------------------
# clock_trim.tcl  Register tree delay line trimmed on the routed top
# ----------------------------------------------------------------------------

# clock.tcl sizes the delay line ahead of the top's register tree with
# placement wires. Routed and extracted, the slice trunk and the register
# tree move by different amounts. On the top of run signoff_run2 the slice
# clock pins came 0.14 to 0.21 ns later than the placement wires gave at the
# slow corner and the top registers 0.09 ns later, so that one pin stood
# 0.134 ns off its lead at the fast corner, against the 0.125 ns that make
# check-top-clock allows.
#
# Here the routed top is extracted with the kit's rules, at sign-off's corner
# capacitance, and each slice clock pin is measured against the top
# registers' mean arrival by clock_arrival.tcl, one corner a session, as
# make check-top-clock measures it. Each delay stage may then change to any
# cell of the table below that fits its own place (no wider than it). The
# choice that leaves the smallest worst error over the four pins and both
# corners is kept, and the present line is kept on a tie. The nets of a
# changed stage are routed again.
#
# On signoff_run11's top the line was sg13g2_dlygate4sd1_1 and two
# sg13g2_dlygate4sd3_1 ahead of its driver, and the pins stood +0.144 to
# +0.189 ns off their lead at slow and -0.024 to +0.001 ns at fast. The
# routed register tree had gained about 0.09 ns at slow and 0.02 ns at fast
# over the clock tree's estimate. The two cells of the first stage's
# footprint both lengthen the line, so the trim kept it and the check
# failed; a buffer in place of a delay cell shortens the line mostly at
# slow.

set trim_dir  [file join $::env(RESULTS_DIR) clock_trim]
set trim_flow [file dirname [info script]]
file mkdir $trim_dir

# Cells and their delay at the slow and the fast corner, in ns, at an input
# slew of 0.1 ns and a light load, from the kit's Liberty tables
set ::trim_delays {
    sg13g2_dlygate4sd3_1 {0.60 0.28}
    sg13g2_dlygate4sd2_1 {0.31 0.145}
    sg13g2_dlygate4sd1_1 {0.23 0.105}
    sg13g2_buf_4         {0.16 0.087}
    sg13g2_buf_2         {0.135 0.070}
    sg13g2_buf_1         {0.12 0.062}
}
set ::trim_corners   {slow 1.12 slow_1p08V_125C fast 0.88 fast_1p32V_m40C}

# Extraction of the routed top and a SPEF for each corner
proc trim_extract {dir} {
    set odb  [file join $dir trim.odb]
    set tcl  [file join $dir extract.tcl]
    set spef [file join $dir nominal.spef]
    write_db $odb
    set file [open $tcl w]
    puts $file "read_db $odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    exec openroad -no_init -threads $::env(NUM_CORES) -exit $tcl >& [file join $dir extract.log]
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner factor name} $::trim_corners {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
        if {$scaled eq $text} {
            error "clock_trim.tcl: no capacitance unit of 1 PF in [file tail $spef]"
        }
        set file [open [file join $dir $corner.spef] w]
        puts -nonewline $file $scaled
        close $file
    }
    return $odb
}

# Error of each slice clock pin's lead at each corner, in ns, as a dict of
# corner to a list of four errors
proc trim_measure {dir odb flow} {
    set errors {}
    foreach {corner factor name} $::trim_corners {
        set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$name.lib $::env(SLICE_VIEWS)/clct_slice_$corner.lib]
        set log  [file join $dir arrival_$corner.log]
        set command [list env SIGNOFF_MODE=func CORNER=$corner CORNER_LIBS=$libs CHECK_DB=$odb \
                         SPEF=[file join $dir $corner.spef] LEVEL_SDC=$::env(LEVEL_SDC) \
                         SLICE_INSERTION=$::env(SLICE_INSERTION) \
                         openroad -no_init -threads $::env(NUM_CORES) -exit [file join $flow clock_arrival.tcl]]
        # clock_arrival.tcl exits with 1 when a pin is off by more than its
        # tolerance; the rows are read either way.
        catch {exec {*}$command >& $log}
        set file [open $log]
        set lines [split [read $file] "\n"]
        close $file
        set row {}
        foreach line $lines {
            if {[regexp {^u_slice([0-3])\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> index pin lead error]} {
                lappend row $error
                puts "Clock trim: $corner $line"
            }
        }
        if {[llength $row] != 4} {
            error "clock_trim.tcl: no four slice clock pins in [file tail $log]"
        }
        dict set errors $corner $row
    }
    return $errors
}

# Worst error if the delay line changes by a delay at each corner, given as
# a dict of corner to change in ns
proc trim_worst {errors change} {
    set worst 0.0
    dict for {corner row} $errors {
        set shift [dict get $change $corner]
        foreach error $row {
            set worst [expr {max($worst, abs($error + $shift))}]
        }
    }
    return $worst
}

# Width of a cell, in database units
proc trim_width {cell} {
    return [[[ord::get_db] findMaster $cell] getWidth]
}

# Stages of the line that may change cell
set block  [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
    if {[string match register_delay_* [$inst getName]] &&
        [dict exists $::trim_delays [[$inst getMaster] getName]]} {
        lappend stages $inst
    }
}
if {[llength $stages] == 0} {
    puts "Clock trim: no delay stage of [join [dict keys $::trim_delays] { or }] in the line"
    return
}

set odb    [trim_extract $trim_dir]
set errors [trim_measure $trim_dir $odb $trim_flow]

# Every assignment of the stages to the cells that fit their places
set choices {{}}
foreach stage $stages {
    set width [[$stage getMaster] getWidth]
    set grown {}
    foreach choice $choices {
        foreach cell [dict keys $::trim_delays] {
            if {[trim_width $cell] <= $width} {
                lappend grown [concat $choice [list $cell]]
            }
        }
    }
    set choices $grown
}
set present    [lmap stage $stages {[$stage getMaster] getName}]
set no_change  {slow 0.0 fast 0.0}
set best       $present
set best_worst [trim_worst $errors $no_change]
foreach choice $choices {
    set change $no_change
    foreach stage $stages cell $choice {
        foreach corner {slow fast} index {0 1} {
            dict set change $corner [expr {[dict get $change $corner] + \
                [lindex [dict get $::trim_delays $cell] $index] - \
                [lindex [dict get $::trim_delays [[$stage getMaster] getName]] $index]}]
        }
    }
    set worst [trim_worst $errors $change]
    if {$worst < $best_worst - 1e-6} {
        set best       $choice
        set best_worst $worst
    }
}
puts [format "Clock trim: worst error %.3f ns with %s, %.3f ns expected with %s" \
          [trim_worst $errors $no_change] $present $best_worst $best]
if {$best eq $present} {
    puts "Clock trim: the delay line stays as it is"
    return
}

# The changed stages take the new cells, and their nets are routed again.
global_route -start_incremental
foreach stage $stages cell $best {
    if {[[$stage getMaster] getName] eq $cell} {
        continue
    }
    puts "Clock trim: [$stage getName] [[$stage getMaster] getName] -> $cell"
    $stage swapMaster [[ord::get_db] findMaster $cell]
    foreach iterm [$stage getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/clock_trim_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
if {![design_is_routed]} {
    error "clock_trim.tcl: the design has unrouted nets after the trim"
}

# The trimmed line, measured again
set odb [trim_extract $trim_dir]
trim_measure $trim_dir $odb $trim_flow

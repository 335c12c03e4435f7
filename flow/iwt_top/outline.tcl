# ---------------------------------------------------------------------------
# outline.tcl : die and core of the top from the bank outline
# ---------------------------------------------------------------------------
# Usage: tclsh outline.tcl die|core BANK_LEF

lassign $argv area bank_lef

set site_width    0.054
set row_height    0.270
set core_margin   1.080
# Spine and channel (doc/plan.rst, section 10.2); TOP_SPINE_HEIGHT and
# TOP_CHANNEL_WIDTH in the environment override them for a floorplan trial
set spine_height  [expr {[info exists ::env(TOP_SPINE_HEIGHT)] ? $::env(TOP_SPINE_HEIGHT) : 190.0}]
set channel_width [expr {[info exists ::env(TOP_CHANNEL_WIDTH)] ? $::env(TOP_CHANNEL_WIDTH) : 160.0}]

# Bank outline
set file [open $bank_lef]
set lef [read $file]
close $file
if {![regexp {MACRO\s+iwt_bank\M.*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> bank_width bank_height]} {
    puts stderr "outline.tcl: no SIZE of iwt_bank in $bank_lef"
    exit 1
}

# Two banks and the channel across, two banks and the spine up,
# rounded up to whole sites and rows
proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
set core_width  [round_up [expr {2 * $bank_width + $channel_width}] $site_width]
set core_height [round_up [expr {2 * $bank_height + $spine_height}] $row_height]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

switch -- $area {
    die  { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
               [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] }
    default {
        puts stderr "outline.tcl: area must be die or core"
        exit 1
    }
}

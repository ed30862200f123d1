# ----------------------------------------------------------------------
# activity_power.tcl    Power of one level from simulated activity
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# No clock is defined. The analysis gives every pin of a clock network
# its clock's full rate whatever the activity says, and an idle tile's
# clock stands still, so every pin takes its rate from the activity.

# ----------------------------------------------------------------------
# Power of each window and scope
# ----------------------------------------------------------------------

# The report's groups are read back from its text; standard cells are
# the sequential, combinational and clock groups.
proc group_power {report group} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> total]} {
        error "no $group line in the power report"
    }
    return $total
}

set result [open $::env(POWER_RESULT) w]
foreach {window saif} $::env(POWER_SAIFS) {
    foreach scope $::env(POWER_SCOPES) {
        read_saif -scope $scope $saif
        set report_file $::env(POWER_REPORTS)/${window}_[string map {/ .} $scope].rpt
        sta::redirect_file_begin $report_file
        report_activity_annotation
        report_power
        sta::redirect_file_end
        set handle [open $report_file]
        set report [read $handle]
        close $handle
        # Pins that the activity does not reach take a default rate, so
        # a netlist that differs from the layout shows here
        regexp -line {^saif\s+(\d+)} $report -> annotated
        regexp -line {^unannotated\s+(\d+)} $report -> missing
        if {$missing > 0.01 * ($annotated + $missing)} {
            error "$scope: $missing of [expr {$annotated + $missing}] pins without activity in $saif"
        }
        set cells 0.0
        foreach group {Sequential Combinational Clock} {
            set cells [expr {$cells + [group_power $report $group]}]
        }
        set line [format "%s %s %s %.6e %.6e %.6e %d %d" $window $::env(POWER_LEVEL) $scope $cells \
                      [group_power $report Macro] [group_power $report Total] $annotated $missing]
        puts "POWER $line"
        puts $result $line
    }
}
close $result
exit 0

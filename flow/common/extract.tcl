# Wire extraction

# Read the layout as sign-off reads it, from the views and the DEF
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Give the cuts the kit's via resistances
# The technology LEF has none, and the kit's wire values give them in kilo-ohms a cut.
set rc_file [open $::env(EXTRACT_WIRE_VALUES)]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - cut kilo_ohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilo_ohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} { error "extract: no via resistance in $::env(EXTRACT_WIRE_VALUES)" }

# Extract with the kit's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).new

# Blank the date, so that the same layout gives the same file
set source [open $::env(EXTRACT_SPEF).new]
set target [open $::env(EXTRACT_SPEF) w]
while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} { set line {*DATE ""} }
    puts $target $line
}
close $source
close $target
file delete $::env(EXTRACT_SPEF).new
puts "extract: $cuts cut resistances, wrote $::env(EXTRACT_SPEF)"

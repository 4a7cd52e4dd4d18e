# ECO TIMING
# The ECO times the routed top in one session with scan_en left free, so that
# shift paths keep their hold repair. Sign-off holds scan_en at 0 in the
# functional mode and times it in the shift mode at the scan clock's 50 ns,
# where the sectors' scan_en pins meet it, so its setup at the functional
# period is no path of either mode and is not repaired here.
source [file join [file dirname [info script]] abe.sdc]
set_false_path -setup -from [get_ports scan_en]

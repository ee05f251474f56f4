source [file join [file dirname [info script]] settings_1100.tcl]

# SPARE FIELD
# On the revision's placement a crowded window spread cluster c05 over
# 8.6 um, and five registers of the west column lay up to 0.5 um beyond the
# 30 um reach of a whole cluster. The rows of the west column stand closer.
set spare_row_pitch 20.0

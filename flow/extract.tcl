# Extraction in a session of its own, for stages that route after they time (flow/extraction.tcl,
# extract_spefs).
# Usage: EXTRACT_DB=database EXTRACT_SPEF=file openroad -no_init -exit flow/extract.tcl
source flow/settings.tcl
source flow/views.tcl
read_db $::env(EXTRACT_DB)
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
extract_spefs $::env(EXTRACT_SPEF)

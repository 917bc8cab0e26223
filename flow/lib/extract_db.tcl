source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/extract.tcl
set_thread_count $threads

# OpenRCX drops the router's patches from the wires that it reads, so the database is read in a
# session of its own and never written here
load_libraries slow
read_db $::env(EXTRACT_DB)
extract_signoff $::env(EXTRACT_SPEF)

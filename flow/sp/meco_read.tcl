# Release 1.4.1: the spliced DEF read back as the database, its placement checked
#   SPLICED_DEF, OUT_BASE (the .odb and .def written)
source flow/lp/settings.tcl
read_def $::env(SPLICED_DEF)
check_placement -verbose
write_db $::env(OUT_BASE).odb
write_def $::env(OUT_BASE).def

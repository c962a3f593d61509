# the timer of the project's clock report and flat timing; included by the project's Makefile

# The layout tool runs OpenROAD's timing commands on a netlist linked from Liberty alone, so no LEF is read.
TIMER = laypnr -exit

# settings, script, report, log: one timer session; its report is printed, or the log's end if it wrote none
timer_run = ( rm -f $(3); if env $(1) $(TIMER) $(2) > $(4) 2>&1; then status=0; else status=$$?; fi; \
  if [ -f $(3) ]; then cat $(3); else tail -20 $(4); fi; exit $$status )

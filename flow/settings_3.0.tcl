# Release 3.0, the 1.55 GHz grade: settings that differ from flow/settings.tcl (Feale-DRE
# specification, Speed grade). The period itself is in constraints/period_3.0.sdc.

# ECO stage on the routed database (flow/speed_eco.tcl): setup margin at the slow corner and
# hold margin at the fast corner, in ps
set speed_eco_setup_margin 5
set speed_eco_hold_margin 12

source constraints/func.sdc

# The flow times shift paths at the functional clock, so that they get hold
# repair. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# The slew repair strings scan_en's 6,000 loads into one long chain, which
# spent a whole period. A fanout limit makes the repair build a tree.
set_max_fanout 24 [current_design]

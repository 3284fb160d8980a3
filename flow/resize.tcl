# The scan controls are constant under case analysis, and repair_design
# leaves constant nets as they are (scan_en alone drives 7,000 SCE pins), so
# their fanout trees are built with the case analysis lifted. The constraints
# are read again once repair_design is done.
unset_case_analysis [get_ports {scan_en scan_mode}]

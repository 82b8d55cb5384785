# Bad input of the views session: the functional constraints with the hold check at the scan
# inputs taken out again, which leaves the view without a hold check there.
source constraints/prs_partition.func.sdc

set_false_path -hold -from [get_ports scan_in]

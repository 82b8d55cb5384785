# Bad input of the views session: a driving cell set through an alias, which no line filter sees.
source constraints/prs_partition.func.sdc

interp alias {} drive_inputs {} set_driving_cell
drive_inputs -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

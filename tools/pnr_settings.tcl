# REPAIR PRICE
# On the routed partition the setup repair stopped at -13 ps with room to spare, because the
# router prices area against period. A higher price of period lets it finish the last ends.
set_opt_config -area_per_period 20

# laypnr prices area against period in its setup repair and stops where a
# step gains less than it costs (RSZ-9933). The ECO's cells are few, so
# area counts for little against the period there.
set_opt_config -area_per_period 20

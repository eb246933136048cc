# The drain outputs need more repeaters and sizing than the repair's default trade of area for slack buys
set_opt_config -area_per_period 20

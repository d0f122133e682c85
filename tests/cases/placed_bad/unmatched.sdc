# Written by hand: a false path whose start matches no pin, which the placed
# checks must reject
set_false_path -from [get_pins u_engine/no_such_register/Q]

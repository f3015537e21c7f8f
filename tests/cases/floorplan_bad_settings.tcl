# a settings file that sizes the core for 55% and turns the srams upright, which the check must fail
set utilization 0.55
set sram_orientation R0

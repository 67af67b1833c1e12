# Clock gates may be sized and moved between LVT and SLVT from the clock
# tree on. RVT stays barred, as for every other cell.
unset_dont_use [get_lib_cells {*/ICG*_ASAP7_75t_L */ICG*_ASAP7_75t_SL}]

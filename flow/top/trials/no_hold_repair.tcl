# Trial: the top without hold repair, to measure each path's hold slack without hold cells
set hold_repair 0

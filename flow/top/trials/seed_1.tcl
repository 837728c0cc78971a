# Trial: global placement from seed 1
set place_seed 1

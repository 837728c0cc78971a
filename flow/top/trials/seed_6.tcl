# Trial: global placement from seed 6
set place_seed 6

# Trial: global placement from seed 8
set place_seed 8

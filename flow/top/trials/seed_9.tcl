# Trial: global placement from seed 9
set place_seed 9

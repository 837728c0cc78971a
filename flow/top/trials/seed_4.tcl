# Trial: global placement from seed 4
set place_seed 4

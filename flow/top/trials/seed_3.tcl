# Trial: global placement from seed 3
set place_seed 3

# Trial: global placement from seed 5
set place_seed 5

# Trial: global placement from seed 10
set place_seed 10

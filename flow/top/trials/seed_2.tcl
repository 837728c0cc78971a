# Trial: global placement from seed 2
set place_seed 2

# Trial: global placement from seed 7
set place_seed 7

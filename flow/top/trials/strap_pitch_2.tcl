# Trial: two band straps to each partition pitch, 428.4 um, in place of three
set band_strap_pitch 428.4

// Candidate window
`ifndef RPO_WINDOW
`define RPO_WINDOW 12
`endif

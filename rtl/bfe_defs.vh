`ifndef BFE_DEFS_VH
`define BFE_DEFS_VH

// Plane buffer depth, set after trial synthesis
`define BFE_BUF_DEPTH 12

`define BFE_LANE_DEPTH 4
`define BFE_BEAT_W 20

`endif

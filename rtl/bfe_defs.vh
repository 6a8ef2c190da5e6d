`ifndef BFE_DEFS_VH
`define BFE_DEFS_VH

// Plane buffer depth: 6 to 16, nearest to the planned tile size among depths that pass saturation
`define BFE_BUF_DEPTH 16

`define BFE_LANE_DEPTH 4
`define BFE_BEAT_W 20

`endif

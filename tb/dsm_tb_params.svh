// Bench latencies and reset lengths

localparam int CHANNELS = 16;

// latencies
localparam int D_DRIVE = 4;
localparam int L_GROUP = 14;
localparam int D_OVERLOAD = 3;

// minimum reset lengths and the first certain transfers after them
localparam int R_CORE = 56;
localparam int R_RING = 12;
localparam int R_RING_ACCEPT = 8;
localparam int R_CORE_READY = 7;

// exact release edges for a reset that rises mid-cycle, counted from the rise
localparam int E_CORE_READY = 6;
localparam int E_RING_ACCEPT = 7;
localparam int E_CORE_RUN = 9;

// Block-wide sizes that both levels must agree on.
`ifndef LLC_CONFIG_VH
`define LLC_CONFIG_VH

// Beats of each bank's write buffer (two a line); the dispatch's in-flight
// lists count LLC_WB_BEATS / 2 lines of it for the write-buffer credit.
`define LLC_WB_BEATS 6

`endif

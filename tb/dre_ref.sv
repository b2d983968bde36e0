`timescale 1ns/1ps

package dre_ref;

  // crc-64/ecma-182: poly 0x42F0E1EBA9EA3693, init 0, not reflected, xorout 0
  localparam logic [63:0] CRC64_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC64_CHECK = 64'h6C40_DF5F_0B49_7347;

  localparam int BEATS = 256;
  localparam int STRIPE_DIES = 16;

  // event types
  localparam logic [3:0] EV_DONE = 4'd1;
  localparam logic [3:0] EV_SUPERSEDED = 4'd2;
  localparam logic [3:0] EV_UNRECOVERABLE = 4'd3;
  localparam logic [3:0] EV_PROGRAM_FAILED = 4'd4;

  // apb register map
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_RUN_BLOCKS = 12'h010;
  localparam logic [11:0] A_RETIRE_DIE = 12'h014;
  localparam logic [11:0] A_OPTIONS = 12'h018;
  localparam logic [11:0] A_SPARE_PUSH = 12'h020;
  localparam logic [11:0] A_SPARE_LEVEL = 12'h024;
  localparam logic [11:0] A_EVENT_LO = 12'h028;
  localparam logic [11:0] A_EVENT_HI = 12'h02C;
  localparam logic [11:0] A_EVENT_LEVEL = 12'h030;
  localparam logic [11:0] A_CORE_ADDR = 12'h040;
  localparam logic [11:0] A_CORE_DATA_LO = 12'h044;
  localparam logic [11:0] A_CORE_DATA_HI = 12'h048;
  localparam logic [11:0] A_CORE_CMD = 12'h04C;
  localparam logic [11:0] A_STRIPE_DIE0 = 12'h080;
  localparam logic [11:0] A_BLOCK_TABLE = 12'h100;

  localparam int ST_BUSY = 0;
  localparam int ST_DRAINING = 1;
  localparam int ST_CORE_RESET = 2;
  localparam int ST_DONE = 3;
  localparam int ST_ABORTED = 4;
  localparam int ST_SCAN_DONE = 5;

  localparam int IRQ_RUN_END = 0;
  localparam int IRQ_EVENT = 1;
  localparam int IRQ_SPARE_LOW = 2;

  // crc, one 128-bit beat fed from bit 127 down
  function automatic logic [63:0] crc64_beat(input logic [63:0] crc, input logic [127:0] beat);
    logic [63:0] c;
    logic feedback;
    c = crc;
    for (int i = 127; i >= 0; i--) begin
      feedback = c[63] ^ beat[i];
      c = {c[62:0], 1'b0};
      if (feedback) c = c ^ CRC64_POLY;
    end
    return c;
  endfunction

  function automatic logic [63:0] crc64_byte(input logic [63:0] crc, input logic [7:0] data);
    logic [63:0] c;
    logic feedback;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = c[63] ^ data[i];
      c = {c[62:0], 1'b0};
      if (feedback) c = c ^ CRC64_POLY;
    end
    return c;
  endfunction

  // the standard's check value over ascii "123456789"
  function automatic bit crc64_selftest();
    logic [63:0] c;
    c = 64'd0;
    for (int i = 0; i < 9; i++) c = crc64_byte(c, 8'h31 + 8'(i));
    return c == CRC64_CHECK;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // stored payload of any sector, by physical address
  function automatic logic [127:0] sector_beat(input logic [39:0] ppa, input int beat);
    logic [63:0] high;
    logic [63:0] low;
    high = mix64({ppa, 8'(beat), 16'h5EC7});
    low = mix64({ppa ^ 40'hA5_3C96_0F1E, 8'(beat), 16'h0D47});
    return {high, low};
  endfunction

  // true lba of a source sector; bit 35 is clear so that garbage lbas (bit 35 set) never alias
  function automatic logic [35:0] source_lba(input logic [39:0] src);
    return {1'b0, src[34:0] ^ 35'h3_C5A9_6170};
  endfunction

  function automatic logic [35:0] member_lba(input logic [39:0] ppa);
    logic [63:0] m;
    m = mix64({24'h11BA, ppa});
    return m[35:0];
  endfunction

  function automatic logic [39:0] source_address(input logic [7:0] die, input logic [20:0] block, input int sector);
    return {die, block, 11'(sector)};
  endfunction

  function automatic logic [39:0] member_address(input logic [7:0] die, input logic [39:0] src);
    return {die, src[31:0]};
  endfunction

  function automatic logic [39:0] new_address(input logic [28:0] block, input int offset);
    return {block, 11'(offset)};
  endfunction

  function automatic logic [63:0] event_record(input logic [3:0] kind, input logic [7:0] entry, input logic [39:0] src);
    return {kind, 12'd0, entry, src};
  endfunction

  // host update values never equal a source or a spare address
  function automatic logic [39:0] host_address(input int count);
    return {8'hFE, 32'(count)};
  endfunction

  function automatic logic [55:0] entry_attributes(input logic [35:0] lba);
    logic [63:0] m;
    m = mix64({28'h7A7, lba});
    return m[55:0];
  endfunction

  // commit rule: a write held on map_req with ready low from the response on.
  // snoop in cycle t, ready first high in cycle r, write first presented in p:
  // the write is accepted in max(p, r) when that is not after t+1
  function automatic bit write_stands(input int p, input int t, input int r);
    int accept;
    accept = (r > p) ? r : p;
    return accept <= t + 1;
  endfunction

  function automatic int write_accept_cycle(input int p, input int r);
    return (r > p) ? r : p;
  endfunction

endpackage

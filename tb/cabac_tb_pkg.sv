// -----------------------------------------------------------------------------
// cabac_tb_pkg.sv : testbench records and helpers
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package cabac_tb_pkg;

  // Case file records
  typedef struct packed {
    logic [63:0] data;
    int          first_word;
    logic [31:0] state;
    int          consumed;
    int          regular;
    int          bypass;
    int          cycles;
    bit          has_state;
  } packet_t;

  typedef struct packed {
    logic [63:0] data;
    logic [9:0]  info;
    int          packet;
  } coef_t;

  typedef struct packed {
    int packet;
    int engine;
    int number;
  } wait_t;

  // State word fields
  localparam logic [31:0] UNREAD_MASK = 32'h03fc_0000;

  // Names of the state word fields in which two words differ, unread bits aside
  function automatic string state_fields(logic [31:0] difference);
    string names;
    names = "";
    if (difference[8:0] != 0)
      names = {names, " range"};
    if (difference[17:9] != 0)
      names = {names, " offset"};
    if (difference[26] != 0)
      names = {names, " error"};
    if (difference[30:27] != 0)
      names = {names, " flags"};
    if (difference[31] != 0)
      names = {names, " config"};
    return names.len() > 0 ? names.substr(1, names.len() - 1) : "no field";
  endfunction

  function automatic bit is_block(logic [63:0] packet);
    return packet[63:60] == 4'd0;
  endfunction

  // Stall pattern generator
  function automatic logic [63:0] xorshift(logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

endpackage

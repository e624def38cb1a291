package csu_pkg;

  localparam int LOCAL_QUEUE_DEPTH = 28;

  // block sizes
  localparam int LANES = 8;
  localparam int SPAWN_IN_SLOTS = 64;
  localparam int ADMISSION_BASE = 128;

  // spawn flit fields
  localparam int FLIT_PC_LSB = 0;
  localparam int FLIT_PC_MSB = 47;
  localparam int FLIT_PRIORITY_LSB = 54;
  localparam int FLIT_PRIORITY_MSB = 56;

  // task descriptor fields
  localparam int DESC_PC_LSB = 0;
  localparam int DESC_PC_MSB = 47;
  localparam int DESC_PRIORITY_LSB = 48;
  localparam int DESC_PRIORITY_MSB = 50;
  localparam int DESC_FRAME_LSB = 51;
  localparam int DESC_FRAME_MSB = 59;
  localparam int DESC_CHECK_LSB = 60;
  localparam int DESC_CHECK_GROUP = 15;

  function automatic logic [63:0] task_descriptor(input logic [47:0] pc, input logic [2:0] priority_level,
                                                  input logic [8:0] frame);
    logic [63:0] descriptor;
    descriptor = '0;
    descriptor[DESC_PC_MSB:DESC_PC_LSB] = pc;
    descriptor[DESC_PRIORITY_MSB:DESC_PRIORITY_LSB] = priority_level;
    descriptor[DESC_FRAME_MSB:DESC_FRAME_LSB] = frame;

    // check bits, even parity over four groups of 15 bits
    for (int i = 0; i < 4; i++) begin
      descriptor[DESC_CHECK_LSB + i] = ^descriptor[DESC_CHECK_GROUP * i +: DESC_CHECK_GROUP];
    end

    return descriptor;
  endfunction

endpackage

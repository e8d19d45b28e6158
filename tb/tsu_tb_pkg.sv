package tsu_tb_pkg;

  // FLASH OPCODES
  localparam int FLASH_READ = 0;
  localparam int FLASH_PROGRAM = 1;
  localparam int FLASH_PROGRAM_BOTH = 2;
  localparam int FLASH_COPY = 3;
  localparam int FLASH_ERASE = 4;
  localparam int FLASH_FILL_READ = 5;

  // DRAM OPCODES
  localparam int DRAM_READ = 0;
  localparam int DRAM_WRITE = 1;
  localparam int DRAM_FILL = 2;

  // ID CLASSES
  localparam int CLASS_TRACKER = 0;
  localparam int CLASS_RELOC = 1;
  localparam int CLASS_FILL = 2;

  // SIZES
  localparam int TRACKER_ENTRIES = 39;    // OUTSTANDING_DEPTH default, the bench never overrides it
  localparam int RELOC_ENTRIES = 16;
  localparam int FILL_ENTRIES = 8;
  localparam int PAGES = 2048;

  // REGISTERS
  localparam logic [15:0] REG_CONTROL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_DISTURB = 16'h008;
  localparam logic [15:0] REG_PROMOTE = 16'h00C;
  localparam logic [15:0] REG_SPARE_PUSH = 16'h010;
  localparam logic [15:0] REG_RETIRED_POP = 16'h014;
  localparam logic [15:0] REG_RELOC_COMMIT = 16'h018;
  localparam logic [15:0] REG_REMAP_INDEX = 16'h020;
  localparam logic [15:0] REG_REMAP_DATA = 16'h024;
  localparam logic [15:0] REG_COUNT_DATA = 16'h028;
  localparam logic [15:0] REG_STAT_BASE = 16'h040;

  // STATISTICS
  localparam int STAT_ACCEPTED = 0;
  localparam int STAT_FLASH_READS = 1;
  localparam int STAT_FLASH_PROGRAMS = 2;
  localparam int STAT_DRAM_HITS = 3;
  localparam int STAT_RESERVED = 4;
  localparam int STAT_UNKNOWN_CPL = 5;
  localparam int STAT_ERROR_CPL = 6;
  localparam int STAT_CPL_BEFORE_RUN = 7;
  localparam int STAT_RELOCATIONS = 8;
  localparam int STAT_FILLS_INSTALLED = 9;
  localparam int STAT_FILLS_CANCELLED = 10;
  localparam int STAT_DRAM_DROPPED = 11;
  localparam int STAT_HOLDS = 12;
  localparam int STAT_COUNT = 13;

  // LINE CONTENTS
  localparam logic [63:0] ERASED = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] GARBAGE = 64'hBAD0_BAD0_BAD0_BAD0;
  localparam logic [63:0] UNDEFINED = 64'hDEAD_DEAD_DEAD_DEAD;

  typedef struct packed {
    logic [30:0] addr;
    logic [2:0]  opcode;
    logic [13:0] tag;
  } host_request_t;

  function automatic logic [30:0] line_address(int sb, int page, int line);
    return {12'(sb), 11'(page), 8'(line)};
  endfunction

  function automatic logic [63:0] initial_value(int sb, int page, int line);
    return 64'h1C00_0000_0000_0000 | (64'(sb) << 19) | (64'(page) << 8) | 64'(line);
  endfunction

  function automatic logic [63:0] write_value(longint serial, logic [13:0] tag);
    return 64'h5A00_0000_0000_0000 | (64'(serial) << 14) | 64'(tag);
  endfunction

  function automatic logic [63:0] flash_command(int opcode, int aux, int tag, int phys, int page, int line);
    logic [63:0] command;
    command = {3'(opcode), 13'(aux), 14'(tag), 13'(phys), 11'(page), 8'(line), 1'b0, 1'b0};
    command[1] = opcode == FLASH_READ || opcode == FLASH_COPY || opcode == FLASH_ERASE || opcode == FLASH_FILL_READ;
    command[0] = ^command[63:1];
    return command;
  endfunction

  function automatic logic [31:0] completion(int id, int status, logic [13:0] echo);
    logic [31:0] data;
    data = {8'(id), 9'(status), echo, 1'b0};
    data[0] = ^data[31:1];
    return data;
  endfunction

  function automatic logic [45:0] dram_command(int opcode, int tag, int slot, int line, int sequence_number);
    logic [45:0] command;
    command = {2'(opcode), 14'(tag), 11'(slot), 8'(line), 10'(sequence_number), 1'b0};
    command[0] = ^command[45:1];
    return command;
  endfunction

  // key of a physical page, {superblock, page}
  function automatic logic [23:0] page_key(int phys, int page);
    return {13'(phys), 11'(page)};
  endfunction

endpackage

// SPI NOR configuration flash, 16 MB in 64 KB sectors and 256-byte pages
`timescale 1ns / 1ps

module flash_model #(
  parameter logic [23:0] IDENTIFICATION  = 24'hEF_4018,
  // busy times are the assumed maxima divided by this, so short runs can shrink them
  parameter int          BUSY_DIVIDER    = 1,
  parameter real         PROGRAM_NS      = 3.0e6,
  parameter real         ERASE_NS        = 2.0e9,
  parameter real         OUTPUT_VALID_NS = 8.0,
  parameter real         SETUP_NS        = 2.0,
  parameter real         HOLD_NS         = 3.0,
  parameter real         DESELECT_NS     = 50.0,
  parameter real         CLOCK_PERIOD_NS = 20.0,
  parameter int          SEED            = 1
) (
  input  logic power_good,
  input  logic sck,
  input  logic cs_n,
  input  logic si,        // IO0
  output logic so,        // IO1
  output logic so_enable,
  input  logic wp_n,      // IO2
  input  logic hold_n     // IO3
);

  localparam int unsigned SIZE = 1 << 24;
  localparam int unsigned SECTOR = 1 << 16;
  localparam int unsigned PAGE = 256;

  localparam logic [7:0] READ_ID = 8'h9F;
  localparam logic [7:0] READ_STATUS = 8'h05;
  localparam logic [7:0] READ_DATA = 8'h03;
  localparam logic [7:0] WRITE_ENABLE = 8'h06;
  localparam logic [7:0] PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] SECTOR_ERASE = 8'hD8;

  localparam int IDLE = 0;
  localparam int PROGRAMMING = 1;
  localparam int ERASING = 2;

  // Storage and counters. Every cell holds the complement of its byte, so that the
  // all-zero start of a two-state array is an erased flash in either simulator.
  bit [7:0]   cells [SIZE];
  int         command_count [256];
  int         commands = 0;
  int         programs = 0;
  int         erases = 0;
  int         cut_commands = 0;

  function automatic logic [7:0] peek(int unsigned address);
    return ~cells[address % SIZE];
  endfunction

  function automatic void poke(int unsigned address, logic [7:0] value);
    cells[address % SIZE] = ~value;
  endfunction

  // bytes other than 0xFF from `first` up to but not including `last`
  function automatic int stored(int unsigned first, int unsigned last);
    int count = 0;
    for (int unsigned address = first; address < last && address < SIZE; address++)
      if (cells[address] != 8'h00)
        count++;
    return count;
  endfunction

  function automatic void erase_all();
    for (int unsigned address = 0; address < SIZE; address++)
      cells[address] = 8'h00;
  endfunction

  function automatic void fail(string rule, string detail);
    $fatal(1, "flash_model: %s at %.1f ns: %s", rule, $realtime, detail);
  endfunction

  // A testbench may lengthen the erase, for example to run into the controller's timeout.
  real        erase_ns = ERASE_NS;

  // Status and the operation running inside the flash
  logic       write_enabled = 1'b0;
  int         busy_kind = IDLE;
  real        busy_start = 0.0;
  real        busy_until = 0.0;
  logic [23:0] busy_address;
  logic [7:0] busy_old [$];
  logic [7:0] busy_new [$];

  function automatic void settle();
    if (busy_kind != IDLE && $realtime >= busy_until) begin
      busy_kind = IDLE;
      write_enabled = 1'b0;
    end
  endfunction

  function automatic logic [7:0] status_byte();
    settle();
    return {6'b0, write_enabled, busy_kind != IDLE};
  endfunction

  function automatic logic busy();
    settle();
    return busy_kind != IDLE;
  endfunction

  function automatic void start_program(logic [23:0] address, logic [7:0] data [$]);
    busy_address = address;
    busy_old.delete();
    busy_new.delete();
    foreach (data[index]) begin
      logic [7:0] old = peek(address + index);
      busy_old.push_back(old);
      busy_new.push_back(old & data[index]);
      poke(address + index, old & data[index]);
    end
    busy_kind = PROGRAMMING;
    busy_start = $realtime;
    busy_until = $realtime + PROGRAM_NS / BUSY_DIVIDER;
    programs++;
  endfunction

  function automatic void start_erase(logic [23:0] address);
    busy_address = {address[23:16], 16'h0000};
    busy_old.delete();
    for (int unsigned index = 0; index < SECTOR; index++) begin
      busy_old.push_back(peek(busy_address + index));
      poke(busy_address + index, 8'hFF);
    end
    busy_kind = ERASING;
    busy_start = $realtime;
    busy_until = $realtime + erase_ns / BUSY_DIVIDER;
    erases++;
  endfunction

  // A cut program leaves bits of the later bytes unprogrammed and a cut erase leaves
  // bits of the later bytes unerased, both at random, as a real cell array would.
  function automatic void cut_operation();
    int unsigned done;
    settle();
    if (busy_kind == IDLE)
      return;
    if (busy_kind == PROGRAMMING) begin
      done = int'(busy_new.size() * ($realtime - busy_start) / (busy_until - busy_start));
      for (int index = done; index < busy_new.size(); index++)
        poke(busy_address + index, busy_old[index] & (busy_new[index] | 8'($urandom())));
    end else begin
      done = int'(SECTOR * ($realtime - busy_start) / (busy_until - busy_start));
      for (int unsigned index = done; index < SECTOR; index++)
        poke(busy_address + index, busy_old[index] | 8'($urandom()));
    end
    $display("flash_model: power lost at %.1f us with %s of 0x%06x %0d %% done", $realtime / 1000.0,
             busy_kind == PROGRAMMING ? "a page program" : "a sector erase", busy_address,
             int'(100.0 * ($realtime - busy_start) / (busy_until - busy_start)));
    busy_kind = IDLE;
  endfunction

  // The command on the bus
  int          bits = 0;
  logic [7:0]  shift_in;
  logic [7:0]  command;
  logic [23:0] address;
  logic [7:0]  data [$];
  int          output_from = -1;
  real         last_rise = -1.0e9;
  real         last_si_change = -1.0e9;
  real         last_deselect = -1.0e9;
  logic        selected = 1'b0;
  logic [7:0]  output_shift;

  // Icarus takes only a variable as the seed.
  int          seed = SEED;

  initial begin
    void'($urandom(seed));
    so = 1'b0;
    so_enable = 1'b0;
  end

  function automatic logic [7:0] output_byte(int index);
    case (command)
      READ_ID:     return index < 3 ? IDENTIFICATION[23 - 8 * index -: 8] : 8'h00;
      READ_STATUS: return status_byte();
      READ_DATA:   return peek(address + index);
      default:     return 8'hFF;
    endcase
  endfunction

  function automatic void take_byte(int index, logic [7:0] value);
    if (index == 0) begin
      command = value;
      commands++;
      command_count[value]++;
      if (busy() && value != READ_STATUS)
        fail("command while busy", $sformatf("command 0x%02x while the flash is busy", value));
      case (value)
        READ_ID, READ_STATUS: output_from = 8;
        READ_DATA:            output_from = 32;
        WRITE_ENABLE:         output_from = -1;
        PAGE_PROGRAM, SECTOR_ERASE: begin
          output_from = -1;
          if (!write_enabled)
            fail("write enable missing", $sformatf("command 0x%02x without write enable", value));
        end
        default:
          fail("unsupported command", $sformatf("command 0x%02x", value));
      endcase
    end else if (command == WRITE_ENABLE) begin
      fail("extra bytes", "write enable followed by more bytes");
    end else if (index <= 3) begin
      if (command == READ_DATA || command == PAGE_PROGRAM || command == SECTOR_ERASE)
        address[31 - 8 * index -: 8] = value;
    end else if (command == SECTOR_ERASE) begin
      fail("extra bytes", "sector erase longer than its address");
    end else if (command == PAGE_PROGRAM) begin
      if (data.size() >= PAGE - address[7:0])
        fail("page boundary", $sformatf("page program at 0x%06x runs past its page with byte %0d",
                                        address, data.size() + 1));
      data.push_back(value);
    end
  endfunction

  // A command that ends inside a byte is dropped, as in the real part.
  function automatic void end_command();
    logic whole = bits % 8 == 0;
    if (bits == 0)
      return;
    case (command)
      WRITE_ENABLE:
        if (bits == 8)
          write_enabled = 1'b1;
      PAGE_PROGRAM:
        if (whole && bits > 32)
          start_program(address, data);
        else if (!whole || bits < 32)
          cut_commands++;
      SECTOR_ERASE:
        if (bits == 32)
          start_erase(address);
        else
          cut_commands++;
      default: ;
    endcase
  endfunction

  // Bus
  always @(negedge cs_n)
    if (power_good) begin
      if ($realtime - last_deselect < DESELECT_NS)
        fail("deselect time", $sformatf("chip select high for %.1f ns", $realtime - last_deselect));
      selected = 1'b1;
      bits = 0;
      data.delete();
      output_from = -1;
    end

  always @(posedge cs_n)
    if (power_good && selected) begin
      end_command();
      selected = 1'b0;
      so_enable = 1'b0;
      last_deselect = $realtime;
    end

  always @(si)
    if (power_good && selected && !cs_n) begin
      if ($realtime - last_rise < HOLD_NS)
        fail("input hold", $sformatf("IO0 changed %.2f ns after the rising clock", $realtime - last_rise));
      last_si_change = $realtime;
    end else begin
      last_si_change = $realtime;
    end

  always @(posedge sck)
    if (power_good && selected && !cs_n) begin
      if (!wp_n || !hold_n)
        fail("write protect or hold", "IO2 or IO3 low during a command");
      if ($realtime - last_si_change < SETUP_NS)
        fail("input setup", $sformatf("IO0 changed %.2f ns before the rising clock", $realtime - last_si_change));
      if (bits > 0 && $realtime - last_rise < CLOCK_PERIOD_NS)
        fail("clock period", $sformatf("clock period %.2f ns", $realtime - last_rise));
      last_rise = $realtime;
      shift_in = {shift_in[6:0], si};
      bits++;
      if (bits % 8 == 0)
        take_byte(bits / 8 - 1, shift_in);
    end

  // The output bit is invalid from the falling clock until the valid time, so the
  // complement is driven meanwhile and a sample taken too early reads wrong data.
  int   output_index;
  logic output_value;

  always @(negedge sck)
    if (power_good && selected && !cs_n && output_from >= 0 && bits >= output_from) begin
      output_index = bits - output_from;
      if (output_index % 8 == 0)
        output_shift = output_byte(output_index / 8);
      output_value = output_shift[7 - output_index % 8];
      so_enable = 1'b1;
      so = !output_value;
      #(OUTPUT_VALID_NS);
      so = output_value;
    end

  always @(negedge power_good) begin
    cut_operation();
    if (selected && bits > 0)
      cut_commands++;
    selected = 1'b0;
    so_enable = 1'b0;
    write_enabled = 1'b0;
  end

endmodule

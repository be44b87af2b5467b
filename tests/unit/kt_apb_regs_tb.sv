// Unit testbench of the APB registers against the register table of the interface
`timescale 1ns / 1ps

module kt_apb_regs_tb;
  import kt_pkg::*;

  localparam realtime PCLK_HALF = 5.0;
  localparam int SOAK_OPERATIONS = 3000;
  localparam int WAIT_LIMIT = 100;

  localparam int KIND_CONFIG = 0;
  localparam int KIND_STATUS = 1;
  localparam int KIND_REVISION = 2;
  localparam int KIND_UNMAPPED = 3;

  // register map as the interface gives it, kept apart from the RTL package
  localparam int CONFIG_REGISTERS = 5;
  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010};
  localparam logic [31:0] CONFIG_MASK [CONFIG_REGISTERS] = '{32'h0FFF, 32'h000F, 32'h3FFF, 32'h3FFF, 32'h3FFF};
  localparam logic [31:0] CONFIG_DEFAULT [CONFIG_REGISTERS] = '{32'd200, 32'd1, 32'd8, 32'd400, 32'd120};
  localparam logic [11:0] RECORD_COUNT_ADDRESS = 12'h020;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h024;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h028;
  localparam logic [11:0] REVISION_ADDRESS = 12'h02C;
  // The expected value is the bench define KT_REVISION of design.json, as in
  // the top-level testbench; without it the run fails at its start.
`ifdef KT_REVISION
  localparam bit REVISION_GIVEN = 1'b1;
  localparam logic [31:0] REVISION_VALUE = 32'(`KT_REVISION);
`else
  localparam bit REVISION_GIVEN = 1'b0;
  localparam logic [31:0] REVISION_VALUE = '0;
`endif

  // Unmapped addresses next to the map, off the word grid, and those that
  // differ from a mapped one in a single bit
  localparam int UNMAPPED_COUNT = 14;
  localparam logic [11:0] UNMAPPED_ADDRESS [UNMAPPED_COUNT] = '{
    12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h002, 12'h00E, 12'h02A, 12'h02E,
    12'h0AC, 12'h42C, 12'h800, 12'hFFC
  };

  logic pclk = 1'b0;
  always #(PCLK_HALF) pclk = !pclk;

  logic prst;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  config_t shadow;
  logic shadow_written;
  logic transfer_busy;
  logic [STATUS_W-1:0] record_count_apb;
  logic [STATUS_W-1:0] drop_count_apb;
  logic core_in_reset_apb;

  kt_apb_regs dut (
    .pclk             (pclk),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .shadow           (shadow),
    .shadow_written   (shadow_written),
    .transfer_busy    (transfer_busy),
    .record_count_apb (record_count_apb),
    .drop_count_apb   (drop_count_apb),
    .core_in_reset_apb(core_in_reset_apb)
  );

  int errors = 0;

  // coverage of the cases
  int transfers = 0;
  int waited_writes = 0;
  int refused_during_busy = 0;
  int revision_reads = 0;
  int revision_writes = 0;
  int kind_reads [4] = '{0, 0, 0, 0};
  int kind_writes [4] = '{0, 0, 0, 0};
  int resets = 0;
  int resets_while_busy = 0;
  int transfers_from_reset = 0;

  function automatic void fail(string text);
    errors++;
    $error("t=%0.1f ns %s", $realtime, text);
  endfunction

  // Register model
  logic [31:0] model_config [CONFIG_REGISTERS];

  function automatic void model_defaults();
    foreach (model_config[i]) begin
      model_config[i] = CONFIG_DEFAULT[i];
    end
  endfunction

  function automatic int config_index(logic [11:0] address);
    foreach (CONFIG_ADDRESS[i]) begin
      if (address == CONFIG_ADDRESS[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int address_kind(logic [11:0] address);
    if (config_index(address) >= 0) begin
      return KIND_CONFIG;
    end
    if (address inside {RECORD_COUNT_ADDRESS, DROP_COUNT_ADDRESS, CORE_STATUS_ADDRESS}) begin
      return KIND_STATUS;
    end
    if (address == REVISION_ADDRESS) begin
      return KIND_REVISION;
    end
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] shadow_value(int index);
    case (index)
      0:       return 32'(shadow.z0_window);
      1:       return 32'(shadow.quality_min);
      2:       return 32'(shadow.pt_min);
      3:       return 32'(shadow.pt_clip);
      default: return 32'(shadow.jet_threshold);
    endcase
  endfunction

  function automatic bit shadow_matches();
    foreach (model_config[i]) begin
      if (shadow_value(i) !== model_config[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string shadow_text();
    return $sformatf("%0d %0d %0d %0d %0d", shadow_value(0), shadow_value(1), shadow_value(2), shadow_value(3),
                     shadow_value(4));
  endfunction

  function automatic string model_text();
    return $sformatf("%0d %0d %0d %0d %0d", model_config[0], model_config[1], model_config[2], model_config[3],
                     model_config[4]);
  endfunction

  // expected read data of an address, with the busy flag that the response edge sees
  function automatic logic [31:0] expected_read(logic [11:0] address, logic busy);
    case (address_kind(address))
      KIND_CONFIG: return model_config[config_index(address)];
      KIND_REVISION: return REVISION_VALUE;
      KIND_STATUS: begin
        case (address)
          RECORD_COUNT_ADDRESS: return 32'(record_count_apb);
          DROP_COUNT_ADDRESS:   return 32'(drop_count_apb);
          default:              return {30'h0, busy, core_in_reset_apb};
        endcase
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit expected_error(bit write, logic [11:0] address);
    case (address_kind(address))
      KIND_CONFIG:   return 1'b0;
      KIND_STATUS:   return write;
      KIND_REVISION: return write;
      default:       return 1'b1;
    endcase
  endfunction

  // Monitors
  // The shadow must hold while a transfer is in progress, in reset too, and
  // shadow_written must pulse once for each configuration write.
  int shadow_writes = 0;
  logic busy_at_edge;
  config_t shadow_at_edge;

  always @(posedge pclk) begin
    busy_at_edge = transfer_busy;
    shadow_at_edge = shadow;
    if (shadow_written === 1'b1) begin
      shadow_writes++;
    end
  end

  always @(negedge pclk) begin
    if (busy_at_edge === 1'b1 && shadow !== shadow_at_edge) begin
      fail("shadow changed while a transfer was in progress");
    end
    if (shadow_written === 1'b1 && transfer_busy !== 1'b0) begin
      fail("shadow_written while a transfer is in progress");
    end
    if (prst === 1'b1 && $realtime > 2 * PCLK_HALF && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("pready %b, pslverr %b in reset", apb_pready, apb_pslverr));
    end
  end

  // APB transfer
  // The bench drives on the falling edge. The slave must answer every access
  // after exactly one wait state, and a configuration write while
  // transfer_busy is high only once it has been low for one rising edge.
  // busy_cycles > 0 holds transfer_busy high from the setup phase for that
  // many access cycles, or until a transfer that need not wait completes.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input int busy_cycles, output logic [31:0] read_data);
    int kind;
    int waits;
    int expected_waits;
    int writes_before;
    logic busy_seen;
    logic [31:0] expected_data;
    bit error_expected;
    string direction;
    kind = address_kind(address);
    direction = write ? "write" : "read";
    writes_before = shadow_writes;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    if (busy_cycles > 0) begin
      transfer_busy = 1'b1;
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    busy_seen = transfer_busy;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $fatal(1, "t=%0.1f ns transfer to %h never completed", $realtime, address);
      end
      busy_seen = transfer_busy;
      @(negedge pclk);
      if (waits == busy_cycles) begin
        transfer_busy = 1'b0;
      end
    end

    // response
    expected_waits = (write && kind == KIND_CONFIG && busy_cycles > 0) ? busy_cycles + 1 : 1;
    error_expected = expected_error(write, address);
    expected_data = error_expected || write ? 32'h0 : expected_read(address, busy_seen);
    read_data = apb_prdata;
    if (waits != expected_waits) begin
      fail($sformatf("%s of %h took %0d wait states, expected %0d", direction, address, waits,
                      expected_waits));
    end
    if (apb_pslverr !== error_expected) begin
      fail($sformatf("%s of %h: pslverr %b, expected %b", direction, address, apb_pslverr,
                      error_expected));
    end
    if ((!write || error_expected) && apb_prdata !== expected_data) begin
      fail($sformatf("%s of %h: read data %h, expected %h", direction, address, apb_prdata,
                      expected_data));
    end
    if (write && kind == KIND_CONFIG) begin
      model_config[config_index(address)] = data & CONFIG_MASK[config_index(address)];
    end
    if (!shadow_matches()) begin
      fail($sformatf("%s of %h: shadow %s, expected %s", direction, address, shadow_text(),
                      model_text()));
    end
    @(posedge pclk);
    #(PCLK_HALF / 2);
    if (shadow_writes - writes_before != int'(write && kind == KIND_CONFIG)) begin
      fail($sformatf("%s of %h: shadow_written pulsed %0d times", direction, address,
                      shadow_writes - writes_before));
    end

    // bookkeeping
    transfers++;
    if (write) begin
      kind_writes[kind]++;
    end else begin
      kind_reads[kind]++;
    end
    if (write && kind == KIND_CONFIG && busy_cycles > 0) begin
      waited_writes++;
    end
    if (kind != KIND_CONFIG && write && busy_cycles > 1) begin
      refused_during_busy++;
    end
    if (kind == KIND_REVISION) begin
      if (write) begin
        revision_writes++;
      end else begin
        revision_reads++;
      end
    end

    // the response lasts one cycle
    @(negedge pclk);
    transfer_busy = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      fail($sformatf("pready %b, pslverr %b after the transfer to %h", apb_pready, apb_pslverr, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] data;
    transfer(1'b0, address, 32'(random_word()), 0, data);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    transfer(1'b1, address, value, 0, data);
  endtask

  function automatic logic [31:0] random_word();
    case ($urandom_range(3))
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40) begin
      return CONFIG_ADDRESS[$urandom_range(CONFIG_REGISTERS - 1)];
    end else if (pick < 60) begin
      case ($urandom_range(2))
        0:       return RECORD_COUNT_ADDRESS;
        1:       return DROP_COUNT_ADDRESS;
        default: return CORE_STATUS_ADDRESS;
      endcase
    end else if (pick < 80) begin
      return REVISION_ADDRESS;
    end else if (pick < 90) begin
      return UNMAPPED_ADDRESS[$urandom_range(UNMAPPED_COUNT - 1)];
    end
    return 12'($urandom);
  endfunction

  task automatic new_status_inputs();
    @(negedge pclk);
    record_count_apb = 16'($urandom);
    drop_count_apb = 16'($urandom);
    core_in_reset_apb = 1'($urandom);
  endtask

  // every register read back, with the status inputs at new values
  task automatic read_all();
    foreach (CONFIG_ADDRESS[i]) begin
      apb_read(CONFIG_ADDRESS[i]);
    end
    new_status_inputs();
    apb_read(RECORD_COUNT_ADDRESS);
    apb_read(DROP_COUNT_ADDRESS);
    apb_read(CORE_STATUS_ADDRESS);
    apb_read(REVISION_ADDRESS);
  endtask

  // A write to REVISION is refused and changes no register: each pattern is
  // followed by a read of every register.
  task automatic check_revision();
    logic [31:0] patterns [5];
    patterns = '{32'hFFFF_FFFF, 32'h0, ~REVISION_VALUE, REVISION_VALUE, $urandom};
    apb_read(REVISION_ADDRESS);
    foreach (patterns[p]) begin
      apb_write(REVISION_ADDRESS, patterns[p]);
      read_all();
    end
  endtask

  // Reset, with transfer_busy high for busy_cycles of it. The defaults load
  // only once transfer_busy is low.
  task automatic apply_reset(input int busy_cycles);
    config_t shadow_before;
    @(negedge pclk);
    shadow_before = shadow;
    prst = 1'b1;
    transfer_busy = busy_cycles > 0;
    repeat (busy_cycles) begin
      @(negedge pclk);
      if (shadow !== shadow_before) begin
        fail("shadow changed in reset while a transfer was in progress");
      end
    end
    transfer_busy = 1'b0;
    repeat (3) @(negedge pclk);
    prst = 1'b0;
    model_defaults();
    if (!shadow_matches()) begin
      fail($sformatf("shadow %s after reset, expected the defaults %s", shadow_text(), model_text()));
    end
    resets++;
    if (busy_cycles > 0) begin
      resets_while_busy++;
    end
  endtask

  // A transfer started in reset is held with pready low and completes after
  // one wait state once the reset ends. The defaults load first.
  task automatic transfer_in_reset(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    logic [31:0] expected_data;
    bit error_expected;
    @(negedge pclk);
    prst = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (4) @(negedge pclk);
    prst = 1'b0;
    model_defaults();
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $fatal(1, "t=%0.1f ns transfer to %h started in reset never completed", $realtime, address);
      end
      @(negedge pclk);
    end
    error_expected = expected_error(write, address);
    expected_data = error_expected || write ? 32'h0 : expected_read(address, 1'b0);
    if (write && address_kind(address) == KIND_CONFIG) begin
      model_config[config_index(address)] = data & CONFIG_MASK[config_index(address)];
    end
    if (waits != 1 || apb_pslverr !== error_expected || ((!write || error_expected) && apb_prdata !== expected_data)
        || !shadow_matches()) begin
      fail($sformatf("transfer to %h from the reset: %0d wait states, pslverr %b, read data %h, shadow %s", address,
                     waits, apb_pslverr, apb_prdata, shadow_text()));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    resets++;
    transfers_from_reset++;
  endtask

  task automatic write_all_configs();
    foreach (CONFIG_ADDRESS[i]) begin
      apb_write(CONFIG_ADDRESS[i], $urandom);
    end
  endtask

  initial begin
    logic [31:0] data;

    if (!REVISION_GIVEN) begin
      $error("the bench define KT_REVISION (the REVISION value of the layout under test) is not set");
      $finish;
    end
    prst = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    transfer_busy = 1'b0;
    record_count_apb = '0;
    drop_count_apb = '0;
    core_in_reset_apb = 1'b0;
    model_defaults();
    repeat (4) @(negedge pclk);
    prst = 1'b0;

    // reset values and read access of every register
    if (!shadow_matches()) begin
      fail($sformatf("shadow %s after power-up, expected %s", shadow_text(), model_text()));
    end
    read_all();
    foreach (UNMAPPED_ADDRESS[i]) begin
      apb_read(UNMAPPED_ADDRESS[i]);
    end

    // writes to each configuration register, all ones, all zeros and random
    foreach (CONFIG_ADDRESS[i]) begin
      apb_write(CONFIG_ADDRESS[i], 32'hFFFF_FFFF);
      read_all();
      apb_write(CONFIG_ADDRESS[i], 32'h0);
      read_all();
      apb_write(CONFIG_ADDRESS[i], $urandom);
      read_all();
    end

    // error response on every read-only and unmapped address, read and write
    foreach (UNMAPPED_ADDRESS[i]) begin
      apb_write(UNMAPPED_ADDRESS[i], 32'hFFFF_FFFF);
      apb_read(UNMAPPED_ADDRESS[i]);
    end
    apb_write(RECORD_COUNT_ADDRESS, 32'hFFFF_FFFF);
    apb_write(DROP_COUNT_ADDRESS, 32'hFFFF_FFFF);
    apb_write(CORE_STATUS_ADDRESS, 32'hFFFF_FFFF);
    read_all();

    // REVISION after power-up, then after each reset
    check_revision();
    write_all_configs();
    apply_reset(0);
    read_all();
    check_revision();
    write_all_configs();
    apply_reset(5);
    read_all();
    check_revision();

    // transfers started in reset
    write_all_configs();
    transfer_in_reset(1'b1, CONFIG_ADDRESS[3], 32'hFFFF_FFFF);
    transfer_in_reset(1'b0, REVISION_ADDRESS, '0);
    transfer_in_reset(1'b1, REVISION_ADDRESS, 32'hFFFF_FFFF);
    transfer_in_reset(1'b0, CONFIG_ADDRESS[0], '0);
    read_all();

    // transfer in progress: configuration writes wait, everything else answers at once
    for (int busy = 1; busy <= 6; busy++) begin
      transfer(1'b1, CONFIG_ADDRESS[busy % CONFIG_REGISTERS], $urandom, busy, data);
      transfer(1'b1, REVISION_ADDRESS, 32'hFFFF_FFFF, busy + 1, data);
      transfer(1'b0, REVISION_ADDRESS, '0, busy + 1, data);
      transfer(1'b1, CORE_STATUS_ADDRESS, 32'hFFFF_FFFF, busy + 1, data);
      transfer(1'b0, CORE_STATUS_ADDRESS, '0, busy + 1, data);
      transfer(1'b1, UNMAPPED_ADDRESS[busy], 32'hFFFF_FFFF, busy + 1, data);
      transfer(1'b0, CONFIG_ADDRESS[busy % CONFIG_REGISTERS], '0, busy + 1, data);
      read_all();
    end

    // random soak
    for (int operation = 0; operation < SOAK_OPERATIONS; operation++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 2) begin
        apply_reset($urandom_range(1) == 1 ? $urandom_range(1, 6) : 0);
      end else if (choice < 10) begin
        new_status_inputs();
      end else begin
        transfer(1'($urandom), random_address(), random_word(), $urandom_range(2) == 0 ? $urandom_range(1, 5) : 0,
                 data);
      end
      if ($urandom_range(3) == 0) begin
        @(negedge pclk);
      end
    end
    apply_reset(0);
    check_revision();

    $display("transfers %0d, reads by kind %0d %0d %0d %0d, writes by kind %0d %0d %0d %0d", transfers,
             kind_reads[KIND_CONFIG], kind_reads[KIND_STATUS], kind_reads[KIND_REVISION], kind_reads[KIND_UNMAPPED],
             kind_writes[KIND_CONFIG], kind_writes[KIND_STATUS], kind_writes[KIND_REVISION],
             kind_writes[KIND_UNMAPPED]);
    $display("waited writes %0d, refused writes during a transfer %0d, REVISION reads %0d and writes %0d", waited_writes,
             refused_during_busy, revision_reads, revision_writes);
    $display("resets %0d, %0d of them during a transfer and %0d with a transfer from the reset, shadow writes %0d",
             resets, resets_while_busy, transfers_from_reset, shadow_writes);
    if (waited_writes < 20 || refused_during_busy < 20 || revision_writes < 100 || resets < 40
        || resets_while_busy < 15 || kind_writes[KIND_UNMAPPED] < 50 || kind_reads[KIND_UNMAPPED] < 50) begin
      $fatal(1, "a test case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

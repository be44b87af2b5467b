// Unit testbench of the APB registers, the configuration and status crossings and the reset synchronizers
`timescale 1ns / 1ps

// verilator lint_off ZERODLY

module kt_cdc_tb;
  import kt_pkg::*;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime STATUS_AGE = 100.0;
  localparam realtime HAZARD_MARGIN = 4.0;
  localparam realtime SETTLE_TIME = 300.0;
  localparam int SOAK_OPERATIONS = 600;

  // Clocks, with a pclk period a little above 10 ns so that the phase drifts
  logic clk = 1'b0;
  logic pclk = 1'b0;
  realtime pclk_half;
  realtime pclk_period;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    pclk_half = 5.0 + $urandom_range(40) / 1000.0;
    pclk_period = 2 * pclk_half;
    #($urandom_range(999) / 100.0);
    forever begin
      #(pclk_half) pclk = !pclk;
    end
  end

  logic rst_n;
  logic presetn;
  logic scan_mode;
  logic rst;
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
  logic core_in_reset_apb;
  config_t cfg;
  logic cfg_valid;
  logic [STATUS_W-1:0] record_count;
  logic [STATUS_W-1:0] drop_count;
  logic [STATUS_W-1:0] record_count_apb;
  logic [STATUS_W-1:0] drop_count_apb;

  kt_reset_sync u_core_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  kt_reset_sync u_apb_reset (
    .clk      (pclk),
    .reset_n  (presetn),
    .scan_mode(scan_mode),
    .rst      (prst)
  );

  kt_apb_regs u_apb_regs (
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

  kt_config_cdc u_config_cdc (
    .pclk             (pclk),
    .prst             (prst),
    .clk              (clk),
    .rst              (rst),
    .shadow           (shadow),
    .shadow_written   (shadow_written),
    .transfer_busy    (transfer_busy),
    .core_in_reset_apb(core_in_reset_apb),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid)
  );

  kt_status_cdc u_status_cdc (
    .clk             (clk),
    .rst             (rst),
    .pclk            (pclk),
    .prst            (prst),
    .record_count    (record_count),
    .drop_count      (drop_count),
    .record_count_apb(record_count_apb),
    .drop_count_apb  (drop_count_apb)
  );

  // Coverage
  int core_copies = 0;
  int status_copies = 0;
  int status_checks = 0;
  int cfg_valid_falls = 0;
  int waited_writes = 0;
  int writes_in_core_reset = 0;
  int first_cycle_writes_core = 0;
  int first_cycle_writes_apb = 0;
  int writes_during_apb_reset = 0;
  int short_core_resets = 0;
  int long_core_resets = 0;
  int apb_resets = 0;
  int error_responses = 0;

  // Core counters, busy enough that every status copy is distinct
  always @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
      drop_count <= '0;
    end else begin
      if ($urandom_range(99) < 30) begin
        record_count <= record_count + 16'd1;
      end
      if ($urandom_range(99) < 20) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // History of the counter pair, for the age of the status registers
  realtime history_start[$];
  logic [31:0] history_value[$];

  always @(negedge clk) begin
    if (history_value.size() == 0 || history_value[history_value.size() - 1] !== {record_count, drop_count}) begin
      history_start.push_back($realtime - CLK_PERIOD / 2);
      history_value.push_back({record_count, drop_count});
    end
    while (history_start.size() > 2 && history_start[1] < $realtime - 1000.0) begin
      void'(history_start.pop_front());
      void'(history_value.pop_front());
    end
  end

  // whether the core held the value (under mask) at some time since the given one
  function automatic bit held_since(logic [31:0] value, logic [31:0] mask, realtime since);
    for (int i = history_value.size() - 1; i >= 0; i--) begin
      if ((history_value[i] & mask) === (value & mask)) begin
        return 1'b1;
      end
      if (history_start[i] <= since) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // Status registers are never older than STATUS_AGE outside resets
  realtime status_check_from = 0.0;

  always @(negedge clk) begin
    if (rst || !rst_n) begin
      status_check_from = $realtime + 250.0;
    end
  end

  always @(negedge pclk) begin
    if (prst || !presetn) begin
      status_check_from = $realtime + 250.0;
    end
  end

  always @(posedge pclk) begin
    if ($realtime >= status_check_from && !scan_mode) begin
      if (!held_since({record_count_apb, drop_count_apb}, '1, $realtime - STATUS_AGE)) begin
        $fatal(1, "t=%0t status registers %0d, %0d are older than %0.1f ns", $realtime, record_count_apb,
               drop_count_apb, STATUS_AGE);
      end
      status_checks++;
    end
  end

  // Neither crossing may change its source register near a capture on the other side
  realtime last_shadow_change = -1000.0;
  realtime last_core_copy = -1000.0;
  realtime last_hold_change = -1000.0;
  realtime last_status_copy = -1000.0;

  always @(shadow) begin
    if ($realtime - last_core_copy < HAZARD_MARGIN) begin
      $fatal(1, "t=%0t shadow changed %0.3f ns after a core copy", $realtime, $realtime - last_core_copy);
    end
    last_shadow_change = $realtime;
  end

  always @(posedge clk) begin
    if (u_config_cdc.copy === 1'b1) begin
      if ($realtime - last_shadow_change < HAZARD_MARGIN) begin
        $fatal(1, "t=%0t core copied a shadow that changed %0.3f ns before", $realtime, $realtime - last_shadow_change);
      end
      last_core_copy = $realtime;
      core_copies++;
    end
  end

  // One core copy per transfer
  // A transfer is a high period of request_core, sampled on the rising edge of
  // clk. A core reset inside it clears the acknowledge, so the core copies again
  // if the request is still high when the reset ends, and the request can also
  // fall before the reset ends, with no copy at all. In a transfer with a reset
  // cycle we therefore skip the cycles in reset and allow at most one copy in
  // each stretch between them. A transfer without a reset cycle must copy
  // exactly once.
  int transfers_whole = 0;
  int transfers_cut = 0;
  int copies_after_reset = 0;
  int copy_errors = 0;
  bit transfer_open = 1'b0;
  bit transfer_reset;
  realtime transfer_start;
  int transfer_copies;
  int stretch_copies;
  int most_stretch_copies;

  always @(posedge clk) begin
    if (u_config_cdc.request_core === 1'b1) begin
      if (!transfer_open) begin
        transfer_open = 1'b1;
        transfer_reset = 1'b0;
        transfer_start = $realtime;
        transfer_copies = 0;
        stretch_copies = 0;
        most_stretch_copies = 0;
      end
      if (rst !== 1'b0) begin
        transfer_reset = 1'b1;
        stretch_copies = 0;
      end else if (u_config_cdc.copy === 1'b1) begin
        transfer_copies++;
        stretch_copies++;
        if (transfer_reset) begin
          copies_after_reset++;
        end
        if (stretch_copies > most_stretch_copies) begin
          most_stretch_copies = stretch_copies;
        end
      end
    end else if (transfer_open) begin
      transfer_open = 1'b0;
      if (transfer_reset) begin
        transfers_cut++;
        if (most_stretch_copies > 1) begin
          $error("t=%0t transfer from t=%0t copied %0d times between core resets", $realtime, transfer_start,
                 most_stretch_copies);
          copy_errors++;
        end
      end else begin
        transfers_whole++;
        if (transfer_copies != 1) begin
          $error("t=%0t transfer from t=%0t copied %0d times", $realtime, transfer_start, transfer_copies);
          copy_errors++;
        end
      end
    end
  end

  always @(u_status_cdc.record_hold or u_status_cdc.drop_hold) begin
    if ($realtime - last_status_copy < HAZARD_MARGIN) begin
      $fatal(1, "t=%0t holding register changed %0.3f ns after a status copy", $realtime, $realtime - last_status_copy);
    end
    last_hold_change = $realtime;
  end

  always @(posedge pclk) begin
    if (u_status_cdc.request_apb === 1'b1 && u_status_cdc.acknowledge === 1'b0 && prst === 1'b0) begin
      if ($realtime - last_hold_change < HAZARD_MARGIN) begin
        $fatal(1, "t=%0t status copy of a holding register that changed %0.3f ns before", $realtime,
               $realtime - last_hold_change);
      end
      last_status_copy = $realtime;
      status_copies++;
    end
  end

  always @(negedge cfg_valid) begin
    cfg_valid_falls++;
  end

  // Reset synchronizers: assertion two edges after the port, release four edges after it.
  // A port change in the same time step as a clock edge may count either way,
  // so the check skips it until the next change.
  int core_edges_low = 0;
  int core_edges_high = 0;
  int apb_edges_low = 0;
  int apb_edges_high = 0;
  realtime last_clk_edge = -1.0;
  realtime last_pclk_edge = -1.0;
  realtime last_rst_n_change = -1.0;
  realtime last_presetn_change = -1.0;
  bit core_edge_tie = 1'b0;
  bit apb_edge_tie = 1'b0;
  bit core_port_low = 1'b0;
  bit apb_port_low = 1'b0;

  always @(rst_n) begin
    if (rst_n) begin
      core_edges_high = 0;
    end else begin
      core_edges_low = 0;
    end
    last_rst_n_change = $realtime;
    core_port_low = !rst_n;
    core_edge_tie = $realtime == last_clk_edge;
  end

  always @(presetn) begin
    if (presetn) begin
      apb_edges_high = 0;
    end else begin
      apb_edges_low = 0;
    end
    last_presetn_change = $realtime;
    apb_port_low = !presetn;
    apb_edge_tie = $realtime == last_pclk_edge;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      core_edges_high++;
    end else begin
      core_edges_low++;
    end
    last_clk_edge = $realtime;
    if ($realtime == last_rst_n_change) begin
      core_edge_tie = 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      apb_edges_high++;
    end else begin
      apb_edges_low++;
    end
    last_pclk_edge = $realtime;
    if ($realtime == last_presetn_change) begin
      apb_edge_tie = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (!scan_mode && !core_edge_tie) begin
      if (core_port_low && core_edges_low >= 2 && rst !== 1'b1) begin
        $fatal(1, "t=%0t core reset not asserted two edges after rst_n", $realtime);
      end
      if (!core_port_low && core_edges_high inside {[2:3]} && rst !== 1'b1) begin
        $fatal(1, "t=%0t core reset released early", $realtime);
      end
      if (!core_port_low && core_edges_high >= 4 && rst !== 1'b0) begin
        $fatal(1, "t=%0t core reset not released four edges after rst_n", $realtime);
      end
    end
  end

  always @(negedge pclk) begin
    if (!scan_mode && !apb_edge_tie) begin
      if (apb_port_low && apb_edges_low >= 2 && prst !== 1'b1) begin
        $fatal(1, "t=%0t APB reset not asserted two edges after presetn", $realtime);
      end
      if (!apb_port_low && apb_edges_high inside {[2:3]} && prst !== 1'b1) begin
        $fatal(1, "t=%0t APB reset released early", $realtime);
      end
      if (!apb_port_low && apb_edges_high >= 4 && prst !== 1'b0) begin
        $fatal(1, "t=%0t APB reset not released four edges after presetn", $realtime);
      end
    end
  end

  // Register model
  config_t model_shadow;

  always @(posedge pclk) begin
    if (prst) begin
      model_shadow = DEFAULT_CONFIG;
    end
  end

  function automatic bit is_config_address(logic [11:0] addr);
    return addr inside {ADDR_Z0_WINDOW, ADDR_QUALITY_MIN, ADDR_PT_MIN, ADDR_PT_CLIP, ADDR_JET_THRESHOLD};
  endfunction

  function automatic logic [31:0] config_mask(logic [11:0] addr);
    case (addr)
      ADDR_Z0_WINDOW:     return 32'h0000_0fff;
      ADDR_QUALITY_MIN:   return 32'h0000_000f;
      ADDR_PT_MIN:        return 32'h0000_3fff;
      ADDR_PT_CLIP:       return 32'h0000_3fff;
      ADDR_JET_THRESHOLD: return 32'h0000_3fff;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    case (addr)
      ADDR_Z0_WINDOW:     return 32'(model_shadow.z0_window);
      ADDR_QUALITY_MIN:   return 32'(model_shadow.quality_min);
      ADDR_PT_MIN:        return 32'(model_shadow.pt_min);
      ADDR_PT_CLIP:       return 32'(model_shadow.pt_clip);
      ADDR_JET_THRESHOLD: return 32'(model_shadow.jet_threshold);
      default:            return 32'h0;
    endcase
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      ADDR_Z0_WINDOW:     model_shadow.z0_window = data[11:0];
      ADDR_QUALITY_MIN:   model_shadow.quality_min = data[3:0];
      ADDR_PT_MIN:        model_shadow.pt_min = data[13:0];
      ADDR_PT_CLIP:       model_shadow.pt_clip = data[13:0];
      ADDR_JET_THRESHOLD: model_shadow.jet_threshold = data[13:0];
      default:            ;
    endcase
  endfunction

  function automatic logic [11:0] random_config_address();
    case ($urandom_range(4))
      0:       return ADDR_Z0_WINDOW;
      1:       return ADDR_QUALITY_MIN;
      2:       return ADDR_PT_MIN;
      3:       return ADDR_PT_CLIP;
      default: return ADDR_JET_THRESHOLD;
    endcase
  endfunction

  // APB master, called just after a falling edge of pclk
  realtime done_time;
  int extra_waits;

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    extra_waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      extra_waits++;
      if (extra_waits > 40) begin
        $fatal(1, "t=%0t APB transfer to %h never completed", $realtime, addr);
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    done_time = $realtime;
    if (write && !error) begin
      model_write(addr, data);
    end
    if (error) begin
      error_responses++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, addr, data, read_data, error);
    if (error !== !is_config_address(addr)) begin
      $fatal(1, "t=%0t write to %h: pslverr %b", $realtime, addr, error);
    end
    if (extra_waits > 0) begin
      waited_writes++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, addr, 'x, data, error);
    if (error !== 1'b0) begin
      $fatal(1, "t=%0t read of %h: pslverr", $realtime, addr);
    end
  endtask

  task automatic apb_read_config(input logic [11:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== model_read(addr)) begin
      $fatal(1, "t=%0t read of %h gave %h, expected %h", $realtime, addr, data, model_read(addr));
    end
  endtask

  task automatic apb_read_status();
    logic [31:0] data;
    apb_read(ADDR_RECORD_COUNT, data);
    if (data[31:16] !== 16'h0 || !held_since({data[15:0], 16'h0}, 32'hffff_0000, done_time - STATUS_AGE - 2 * pclk_period)) begin
      if (done_time > status_check_from) begin
        $fatal(1, "t=%0t RECORD_COUNT read %h is stale", $realtime, data);
      end
    end
    apb_read(ADDR_DROP_COUNT, data);
    if (data[31:16] !== 16'h0 || !held_since({16'h0, data[15:0]}, 32'h0000_ffff, done_time - STATUS_AGE - 2 * pclk_period)) begin
      if (done_time > status_check_from) begin
        $fatal(1, "t=%0t DROP_COUNT read %h is stale", $realtime, data);
      end
    end
  endtask

  task automatic check_core_config(input string where);
    if (cfg_valid !== 1'b1 || cfg !== model_shadow || shadow !== model_shadow) begin
      $fatal(1, "t=%0t %s: core configuration %h (valid %b), shadow %h, expected %h", $realtime, where, cfg,
             cfg_valid, shadow, model_shadow);
    end
  endtask

  task automatic settle_and_check(input string where);
    #(SETTLE_TIME);
    @(negedge pclk);
    check_core_config(where);
  endtask

  // the value written last is in the core 4 pclk plus 4 clk periods after completion
  task automatic check_write_latency();
    realtime deadline;
    deadline = done_time + 4 * pclk_period + 4 * CLK_PERIOD;
    if (deadline > $realtime) begin
      #(deadline - $realtime);
    end
    check_core_config("write latency");
    @(negedge pclk);
  endtask

  task automatic wait_apb_release();
    while (prst !== 1'b1) begin
      @(negedge pclk);
    end
    while (prst !== 1'b0) begin
      @(negedge pclk);
    end
  endtask

  task automatic wait_core_release_apb();
    while (core_in_reset_apb !== 1'b1) begin
      @(negedge pclk);
    end
    while (core_in_reset_apb !== 1'b0) begin
      @(negedge pclk);
    end
  endtask

  task automatic short_core_reset();
    int copies_before;
    copies_before = core_copies;
    #($urandom_range(999) / 100.0);
    rst_n = 1'b0;
    #(0.2 + $urandom_range(300) / 100.0);
    rst_n = 1'b1;
    short_core_resets++;
    #(SETTLE_TIME);
    if (core_copies == copies_before) begin
      $fatal(1, "t=%0t no configuration transfer after a short core reset", $realtime);
    end
    @(negedge pclk);
    check_core_config("short core reset");
  endtask

  task automatic long_core_reset(input int writes);
    logic [31:0] data;
    rst_n = 1'b0;
    long_core_resets++;
    while (core_in_reset_apb !== 1'b1) begin
      @(negedge pclk);
    end
    repeat (2) begin
      @(negedge pclk);
    end
    if (cfg_valid !== 1'b0) begin
      $fatal(1, "t=%0t core in reset still holds a configuration", $realtime);
    end
    apb_read(ADDR_CORE_STATUS, data);
    if (data !== 32'h1) begin
      $fatal(1, "t=%0t CORE_STATUS %h during a core reset", $realtime, data);
    end
    repeat (writes) begin
      apb_write(random_config_address(), $urandom);
      if (extra_waits != 0) begin
        $fatal(1, "t=%0t write waited %0d cycles while the core was in reset", $realtime, extra_waits);
      end
      writes_in_core_reset++;
    end
    #($urandom_range(200));
    @(negedge pclk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input bit write_during_reset);
    logic [31:0] read_data;
    logic error;
    int falls_before;
    falls_before = cfg_valid_falls;
    #($urandom_range(999) / 100.0);
    presetn = 1'b0;
    apb_resets++;
    #(20.0 + $urandom_range(80));
    if (write_during_reset) begin
      @(negedge pclk);
      fork
        begin
          #($urandom_range(30));
          presetn = 1'b1;
        end
      join_none
      // the slave holds the transfer until its reset has ended, then applies it
      apb_transfer(1'b1, ADDR_PT_CLIP, 32'h1234, read_data, error);
      if (error !== 1'b0 || extra_waits < 2) begin
        $fatal(1, "t=%0t write during the APB reset: pslverr %b after %0d waits", $realtime, error, extra_waits);
      end
      writes_during_apb_reset++;
    end else begin
      presetn = 1'b1;
    end
    if (cfg_valid_falls != falls_before) begin
      $fatal(1, "t=%0t the core lost its configuration in an APB reset", $realtime);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    logic [11:0] addr;
    config_t shadow_before;

    scan_mode = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #50;
    rst_n = 1'b1;
    presetn = 1'b1;

    // defaults reach the core after both resets
    wait_apb_release();
    settle_and_check("power-up");
    if (model_shadow !== DEFAULT_CONFIG) begin
      $fatal(1, "model did not load the defaults");
    end
    apb_read_config(ADDR_Z0_WINDOW);
    apb_read_config(ADDR_QUALITY_MIN);
    apb_read_config(ADDR_PT_MIN);
    apb_read_config(ADDR_PT_CLIP);
    apb_read_config(ADDR_JET_THRESHOLD);
    apb_read(ADDR_CORE_STATUS, data);
    if (data !== 32'h0) begin
      $fatal(1, "CORE_STATUS %h when idle", data);
    end
    apb_read_status();

    // unused bits read 0
    for (int i = 0; i < 5; i++) begin
      addr = 12'(4 * i);
      apb_write(addr, 32'hffff_ffff);
      apb_read(addr, data);
      if (data !== config_mask(addr)) begin
        $fatal(1, "register %h reads %h after writing all ones", addr, data);
      end
    end
    check_write_latency();

    // unmapped addresses and read-only registers
    for (int i = 0; i < 13; i++) begin
      case (i)
        0:  addr = 12'h014;
        1:  addr = 12'h018;
        2:  addr = 12'h01c;
        3:  addr = 12'h034;
        4:  addr = 12'h030;
        5:  addr = 12'h002;
        6:  addr = 12'h011;
        7:  addr = 12'h800;
        8:  addr = 12'hffc;
        9:  addr = ADDR_RECORD_COUNT;
        10: addr = ADDR_DROP_COUNT;
        11: addr = ADDR_REVISION;
        default: addr = ADDR_CORE_STATUS;
      endcase
      shadow_before = shadow;
      apb_transfer(1'b1, addr, 32'h5a5a_5a5a, data, error);
      if (error !== 1'b1 || data !== 32'h0 || shadow !== shadow_before) begin
        $fatal(1, "write to %h: pslverr %b, data %h, shadow changed %b", addr, error, data, shadow !== shadow_before);
      end
      if (i < 9) begin
        apb_transfer(1'b0, addr, 'x, data, error);
        if (error !== 1'b1 || data !== 32'h0) begin
          $fatal(1, "read of %h: pslverr %b, data %h", addr, error, data);
        end
      end
    end
    apb_read_status();

    // single writes arrive within the latency bound
    repeat (30) begin
      apb_write(random_config_address(), $urandom);
      check_write_latency();
      #($urandom_range(60));
      @(negedge pclk);
    end

    // a write during a transfer waits for it
    repeat (10) begin
      int waited_before;
      waited_before = waited_writes;
      apb_write(random_config_address(), $urandom);
      apb_write(random_config_address(), $urandom);
      if (waited_writes == waited_before) begin
        $fatal(1, "t=%0t a write during a transfer did not wait", $realtime);
      end
      check_write_latency();
      settle_and_check("write during a transfer");
    end

    // core reset alone, with writes during it and in the first cycle after it
    repeat (6) begin
      apb_write(random_config_address(), $urandom);
      if ($urandom_range(1) == 1) begin
        #($urandom_range(40));
      end
      long_core_reset($urandom_range(1, 3));
      wait_core_release_apb();
      apb_write(random_config_address(), $urandom);
      first_cycle_writes_core++;
      settle_and_check("core reset");
      apb_read_status();
    end

    // core resets shorter than one pclk period, some during a transfer
    repeat (24) begin
      if ($urandom_range(1) == 1) begin
        apb_write(random_config_address(), $urandom);
      end else begin
        #($urandom_range(100));
      end
      short_core_reset();
    end

    // APB reset alone, with the core keeping its configuration until the defaults arrive
    repeat (8) begin
      apb_write(random_config_address(), $urandom);
      apb_write(random_config_address(), $urandom);
      if ($urandom_range(1) == 1) begin
        settle_and_check("before an APB reset");
      end
      apb_reset(1'b0);
      wait_apb_release();
      apb_write(random_config_address(), $urandom);
      first_cycle_writes_apb++;
      settle_and_check("APB reset");
    end

    repeat (3) begin
      apb_write(random_config_address(), $urandom);
      apb_reset(1'b1);
      settle_and_check("write during an APB reset");
    end

    // mixed soak
    for (int op = 0; op < SOAK_OPERATIONS; op++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 45) begin
        apb_write(random_config_address(), $urandom);
      end else if (choice < 60) begin
        apb_read_config(random_config_address());
      end else if (choice < 68) begin
        apb_read_status();
      end else if (choice < 75) begin
        short_core_reset();
      end else if (choice < 80) begin
        long_core_reset($urandom_range(3));
        if ($urandom_range(1) == 1) begin
          wait_core_release_apb();
          apb_write(random_config_address(), $urandom);
          first_cycle_writes_core++;
        end
      end else if (choice < 84) begin
        apb_reset(1'b0);
        if ($urandom_range(1) == 1) begin
          wait_apb_release();
          apb_write(random_config_address(), $urandom);
          first_cycle_writes_apb++;
        end
      end else begin
        #($urandom_range(200));
        @(negedge pclk);
      end
      if (op % 25 == 24) begin
        settle_and_check("soak");
      end
    end
    settle_and_check("end of soak");

    // scan mode takes the raw reset ports
    @(negedge clk);
    scan_mode = 1'b1;
    #0.1;
    if (rst !== 1'b0 || prst !== 1'b0) begin
      $fatal(1, "scan mode: resets %b %b with both ports high", rst, prst);
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    if (rst !== 1'b1 || prst !== 1'b1) begin
      $fatal(1, "scan mode: resets %b %b do not follow the ports", rst, prst);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.1;
    if (rst !== 1'b0 || prst !== 1'b0) begin
      $fatal(1, "scan mode: resets %b %b do not follow the ports", rst, prst);
    end

    $display("pclk period %0.3f ns, core copies %0d, status copies %0d, status checks %0d", pclk_period,
             core_copies, status_copies, status_checks);
    $display("waited writes %0d, writes in core reset %0d, first-cycle writes %0d after core and %0d after APB resets",
             waited_writes, writes_in_core_reset, first_cycle_writes_core, first_cycle_writes_apb);
    $display("core resets %0d short and %0d long, APB resets %0d (%0d with a write), error responses %0d",
             short_core_resets, long_core_resets, apb_resets, writes_during_apb_reset, error_responses);
    $display("transfers %0d whole and %0d cut by a core reset, %0d copies after a reset in a transfer", transfers_whole,
             transfers_cut, copies_after_reset);
    if (copy_errors != 0) begin
      $fatal(1, "%0d transfers did not copy the configuration exactly once", copy_errors);
    end
    if (waited_writes < 10 || writes_in_core_reset == 0 || first_cycle_writes_core < 6 || first_cycle_writes_apb < 8
        || short_core_resets < 24 || writes_during_apb_reset < 3 || status_checks < 1000 || transfers_whole < 300
        || transfers_cut < 20 || copies_after_reset < 5) begin
      $fatal(1, "a test case was not reached");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

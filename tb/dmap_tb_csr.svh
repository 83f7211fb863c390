// Register port master on reg_clk, with reg_rst_n pulses placed inside a crossing

  typedef struct packed {
    logic        write;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic        reset_on;
    logic [7:0]  reset_after;
  } csr_cmd_t;

  localparam int REG_RESET_CYCLES = 4;

  csr_cmd_t    csr_cmd_q [$];
  csr_cmd_t    csr_cmd;
  int          csr_state = 0;
  int          csr_wait = 0;
  int          csr_issued = 0;
  int          csr_done = 0;
  bit          csr_aborted = 0;
  logic [31:0] csr_result = 0;
  int          reg_reset_left = REG_RESET_CYCLES;
  int          reg_reset_request = 0;
  int          reg_release_check = 0;

  function automatic void csr_start();
    if (csr_cmd_q.size() == 0)
      return;
    csr_cmd = csr_cmd_q.pop_front();
    csr_req <= 1;
    csr_write <= csr_cmd.write;
    csr_addr <= csr_cmd.addr;
    csr_wdata <= csr_cmd.wdata;
    csr_state = 1;
    csr_wait = 0;
  endfunction

  // The master is reset with the port: an access in flight ends as aborted
  function automatic void reg_reset_start(int length);
    reg_rst_n <= 0;
    csr_req <= 0;
    reg_reset_left = length;
    if (csr_state != 0) begin
      csr_aborted = 1;
      csr_done++;
    end
    csr_state = 0;
  endfunction

  always @(posedge reg_clk) begin
    if (reg_release_check > 0) begin
      reg_release_check--;
      if (reg_release_check == 0 && csr_ack && csr_state != 2)
        fail("csr_ack high straight after reg_rst_n");
    end
    if (reg_reset_left > 0) begin
      reg_reset_left--;
      if (reg_reset_left == 0) begin
        reg_rst_n <= 1;
        reg_release_check = 1;
        csr_start();
      end
    end else if (reg_reset_request > 0) begin
      reg_reset_start(reg_reset_request);
      reg_reset_request = 0;
    end else begin
      case (csr_state)
        0: csr_start();
        1: begin
          csr_wait++;
          if (csr_cmd.reset_on && csr_wait == int'(csr_cmd.reset_after))
            reg_reset_start(REG_RESET_CYCLES);
          else if (csr_ack) begin
            csr_result = csr_rdata;
            csr_req <= 0;
            csr_state = 2;
          end else if (csr_wait > 400) begin
            fail($sformatf("register access to %h hangs", csr_cmd.addr));
            csr_req <= 0;
            csr_state = 2;
          end
        end
        default: begin
          csr_wait++;
          if (csr_cmd.reset_on && csr_wait == int'(csr_cmd.reset_after))
            reg_reset_start(REG_RESET_CYCLES);
          else if (!csr_ack) begin
            csr_state = 0;
            csr_aborted = 0;
            csr_done++;
          end else if (csr_wait > 800) begin
            fail($sformatf("csr_ack for %h never falls", csr_cmd.addr));
            csr_state = 0;
            csr_done++;
          end
        end
      endcase
    end
  end

  task automatic csr_queue(bit write, int addr, logic [31:0] wdata, int reset_after);
    csr_cmd_t command;
    command.write = write;
    command.addr = 10'(addr);
    command.wdata = wdata;
    command.reset_on = (reset_after > 0);
    command.reset_after = 8'(reset_after);
    csr_cmd_q.push_back(command);
    csr_issued++;
  endtask

  task automatic csr_wait_done();
    int start;
    start = reg_cycle;
    while (csr_done < csr_issued) begin
      @(posedge reg_clk);
      if (reg_cycle - start > 2000) begin
        fail("register access never completes");
        finish_run();
      end
    end
  endtask

  task automatic csr_write_word(int addr, logic [31:0] wdata);
    csr_queue(1, addr, wdata, 0);
    csr_wait_done();
  endtask

  task automatic csr_read_word(int addr, output logic [31:0] rdata);
    csr_queue(0, addr, '0, 0);
    csr_wait_done();
    rdata = csr_result;
  endtask

  task automatic csr_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    csr_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h expected %h", what, addr, value, expected));
  endtask

  // Register map
  function automatic int ctrl_address(int ch);
    return 32'h040 * (ch + 1);
  endfunction

  function automatic int status_address(int ch);
    return ctrl_address(ch) + 1;
  endfunction

  function automatic logic [31:0] ctrl_value(config_t settings, bit enable);
    return {16'd0, settings.gain, 1'b0, settings.avg_shift, 1'b0, settings.taps_on, settings.fft8k,
            enable};
  endfunction

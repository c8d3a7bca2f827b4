// SRAM BIST access

module ppu_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // BIST port
  input  logic         bist_en,
  output logic         bist_active,
  input  logic         bist_req,
  input  logic [3:0]   bist_target,
  input  logic [8:0]   bist_addr,
  input  logic         bist_write,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  output logic [63:0]  bist_rdata,
  output logic         bist_rvalid,

  // Mode change handshake with ingest
  output logic         hold,
  output logic         entered,
  input  logic         stopped,
  input  logic         drained,

  // Ring banks, targets 0 to 7
  output logic         ring_mode,
  output logic [7:0]   ring_men,
  output logic         ring_wen,
  output logic         ring_ren,
  output logic [8:0]   ring_addr,
  output logic [31:0]  ring_din,
  output logic [31:0]  ring_mask,
  input  logic [127:0] ring_port_a_data,
  input  logic [127:0] ring_port_b_data,

  // Basis banks, targets 8 to 13
  output logic         basis_mode,
  output logic [5:0]   basis_men,
  output logic         basis_wen,
  output logic         basis_ren,
  output logic [8:0]   basis_addr,
  output logic [63:0]  basis_din,
  output logic [63:0]  basis_mask,
  input  logic [383:0] basis_data,

  // Map banks, targets 14 and 15
  output logic         map_mode,
  output logic [1:0]   map_men,
  output logic         map_wen,
  output logic         map_ren,
  output logic [8:0]   map_addr,
  output logic [63:0]  map_din,
  output logic [63:0]  map_mask,
  input  logic [127:0] map_data);

  typedef enum logic [2:0] {
    MODE_FUNCTIONAL,
    MODE_STOPPING,
    MODE_ENTERING,
    MODE_ACTIVE,
    MODE_FLUSHING,
    MODE_LEAVING
  } mode_t;

  // Guard cycles cover the mode's two register stages, BIST_EN itself and one idle cycle on either side
  localparam logic [3:0] GUARD_CYCLES = 4'd8;
  localparam logic [3:0] FLUSH_CYCLES = 4'd10;

  // Wait for the hold to reach ingest and its answer to come back before trusting it
  localparam logic [3:0] STOP_CYCLES = 4'd3;

  mode_t       state;
  logic [3:0]  timer;
  logic        enable_q;
  logic        stopped_q;
  logic        drained_q;
  logic        bist_mode;
  logic        mode_q;
  logic        open_port;
  logic        accept;
  logic        data_enable;
  logic        data_clk;

  logic        request_valid [3];
  logic        request_write [3];
  logic [3:0]  request_target [3];
  logic [8:0]  request_addr [2];
  logic [63:0] request_wdata [2];
  logic [63:0] request_wmask [2];
  logic [7:0]  ring_select;
  logic [5:0]  basis_select;
  logic [1:0]  map_select;

  logic [3:0]  read_valid;
  logic [3:0]  read_target [2];
  logic [1:0]  read_group;
  logic [2:0]  basis_bank;
  logic [31:0] ring_word;
  logic [63:0] basis_word;
  logic [63:0] map_word;
  logic [63:0] return_word;

  // Register the request level at the pin without reset, so that a level held through a reset stops
  // ingest in the first cycle after it
  always_ff @(posedge clk)
    enable_q <= bist_en;

  // Register the answer from ingest
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stopped_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      stopped_q <= stopped;
      drained_q <= drained;
    end
  end

  // Sequence the mode change: stop ingest, drain, switch the macros, then open the port
  assign open_port = state == MODE_ENTERING && timer == '0 && bist_en;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= MODE_FUNCTIONAL;
      timer <= '0;
      bist_mode <= 1'b0;
    end else begin
      case (state)
        MODE_FUNCTIONAL: begin
          if (enable_q) begin
            state <= MODE_STOPPING;
            timer <= STOP_CYCLES;
          end
        end
        MODE_STOPPING: begin
          if (!enable_q) begin
            state <= MODE_FUNCTIONAL;
          end else if (timer != '0) begin
            timer <= timer - 1'b1;
          end else if (stopped_q && drained_q) begin
            state <= MODE_ENTERING;
            bist_mode <= 1'b1;
            timer <= GUARD_CYCLES;
          end
        end
        MODE_ENTERING: begin
          if (timer != '0) begin
            timer <= timer - 1'b1;
          end else if (bist_en) begin
            state <= MODE_ACTIVE;
          end else begin
            state <= MODE_FLUSHING;
            timer <= FLUSH_CYCLES;
          end
        end
        MODE_ACTIVE: begin
          if (!bist_en) begin
            state <= MODE_FLUSHING;
            timer <= FLUSH_CYCLES;
          end
        end
        MODE_FLUSHING: begin
          if (timer != '0) begin
            timer <= timer - 1'b1;
          end else begin
            state <= MODE_LEAVING;
            bist_mode <= 1'b0;
            timer <= GUARD_CYCLES;
          end
        end
        default: begin
          if (timer != '0)
            timer <= timer - 1'b1;
          else
            state <= MODE_FUNCTIONAL;
        end
      endcase
    end
  end

  // Hold ingest from the registered request on, so no header is taken two cycles after bist_en rises
  assign hold = enable_q || state != MODE_FUNCTIONAL;

  // Open the port after the guard, and close it in the cycle after bist_en falls
  // or the pin's reset is sampled low
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      bist_active <= 1'b0;
    else
      bist_active <= rst_n && core_rst_n && bist_en && (bist_active || open_port);
  end

  // Tell ingest to clear the run flag as the port opens
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      entered <= 1'b0;
    else
      entered <= open_port;
  end

  assign accept = bist_req && bist_active && bist_en;

  // Gate the request and return data while the block is in normal operation
  assign data_enable = hold;

  ppu_clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .rst_n       (core_rst_n),
    .gated_clk   (data_clk));

  // Carry requests through the input and transit stages
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid[0] <= 1'b0;
      request_valid[1] <= 1'b0;
      request_valid[2] <= 1'b0;
    end else begin
      request_valid[0] <= accept;
      request_valid[1] <= request_valid[0];
      request_valid[2] <= request_valid[1];
    end
  end

  always_ff @(posedge data_clk) begin
    request_write[0] <= bist_write;
    request_target[0] <= bist_target;
    request_addr[0] <= bist_addr;
    request_wdata[0] <= bist_wdata;
    request_wmask[0] <= bist_wmask;
    request_write[1] <= request_write[0];
    request_target[1] <= request_target[0];
    request_addr[1] <= request_addr[0];
    request_wdata[1] <= request_wdata[0];
    request_wmask[1] <= request_wmask[0];
    request_write[2] <= request_write[1];
    request_target[2] <= request_target[1];
  end

  // Decode the target into each bank group's own last stage
  always_comb begin
    ring_select = '0;
    basis_select = '0;
    map_select = '0;
    if (request_valid[1]) begin
      if (request_target[1] < 4'd8)
        ring_select[request_target[1][2:0]] = 1'b1;
      else if (request_target[1] < 4'd14)
        basis_select[request_target[1][2:0]] = 1'b1;
      else
        map_select[request_target[1][0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_men <= '0;
      basis_men <= '0;
      map_men <= '0;
    end else begin
      ring_men <= ring_select;
      basis_men <= basis_select;
      map_men <= map_select;
    end
  end

  always_ff @(posedge data_clk) begin
    ring_wen <= request_write[1];
    ring_ren <= !request_write[1];
    ring_addr <= request_addr[1];
    ring_din <= request_wdata[1][31:0];
    ring_mask <= request_wmask[1][31:0];
    basis_wen <= request_write[1];
    basis_ren <= !request_write[1];
    basis_addr <= request_addr[1];
    basis_din <= request_wdata[1];
    basis_mask <= request_wmask[1];
    map_wen <= request_write[1];
    map_ren <= !request_write[1];
    map_addr <= request_addr[1];
    map_din <= request_wdata[1];
    map_mask <= request_wmask[1];
  end

  // Send the mode to each bank group through the same two stages as a request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mode_q <= 1'b0;
      ring_mode <= 1'b0;
      basis_mode <= 1'b0;
      map_mode <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      ring_mode <= mode_q;
      basis_mode <= mode_q;
      map_mode <= mode_q;
    end
  end

  // Follow each read to the capture flops and back
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      read_valid <= '0;
    else
      read_valid <= {read_valid[2:0], request_valid[2] && !request_write[2]};
  end

  always_ff @(posedge clk) begin
    read_target[0] <= request_target[2];
    read_target[1] <= read_target[0];
    read_group <= {read_target[1] >= 4'd14, read_target[1] >= 4'd8};
  end

  // Select within each bank group beside its banks, targets 8 to 13 giving banks 0 to 5 by their low bits
  assign basis_bank = read_target[1][2:0];

  always_ff @(posedge data_clk) begin
    ring_word <= read_target[1][2] ? ring_port_b_data[32*read_target[1][1:0] +: 32] : ring_port_a_data[32*read_target[1][1:0] +: 32];
    map_word <= map_data[64*read_target[1][0] +: 64];
    case (basis_bank)
      3'd0: basis_word <= basis_data[0 +: 64];
      3'd1: basis_word <= basis_data[64 +: 64];
      3'd2: basis_word <= basis_data[128 +: 64];
      3'd3: basis_word <= basis_data[192 +: 64];
      3'd4: basis_word <= basis_data[256 +: 64];
      default: basis_word <= basis_data[320 +: 64];
    endcase
  end

  // Merge the groups on the way north
  always_ff @(posedge data_clk) begin
    case (read_group)
      2'b00: return_word <= {32'd0, ring_word};
      2'b01: return_word <= basis_word;
      default: return_word <= map_word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      bist_rvalid <= 1'b0;
    else
      bist_rvalid <= rst_n && core_rst_n && read_valid[3];
  end

  always_ff @(posedge data_clk)
    bist_rdata <= return_word;

  // Check that the data clock gives an edge only once bist_en is registered or a mode change is under way.
  // The gate latches its enable while clk is low, so the values sampled at the gated edge are the ones it saw.
  data_clock_idle: assert property (
    @(posedge data_clk) core_rst_n && !scan_en |-> enable_q || state != MODE_FUNCTIONAL);

endmodule

// AHB-Lite slave and the hclk half of the register bridge. A transfer is taken
// in its address phase, checked for size and alignment, and passed to the core
// on a four-phase request that holds address, write flag and data stable until
// the synchronized acknowledge is seen. While the synchronized core reset shows
// the core in reset, a waiting or new transfer ends with ERROR instead.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  // test_mode would only serve a reset synchronizer, and hresetn needs none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] is not read because SEQ and NONSEQ are taken alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data,
  input  logic        core_reset_n,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        interrupt,
  /* verilator lint_on SYMRSVDWORD */
  output logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ACCESS,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  logic         response_error;
  logic [31:0]  read_data;

  // Synchronizers
  // The acknowledge and core-reset synchronizers reset to 1. After hresetn the
  // slave then waits for a real low acknowledge before a new request, and it
  // does not flag the core as in reset until the core really is.
  logic acknowledge_synced;
  logic core_running;
  logic core_in_reset;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bridge_acknowledge),
    .q     (acknowledge_synced)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_n),
    .q     (core_running)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) interrupt_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (interrupt),
    .q     (irq)
  );

  assign core_in_reset = !core_running;

  // Address phase
  logic        address_phase;
  logic        transfer;
  logic        transfer_error;
  logic        pending_write;
  logic [11:0] pending_address;

  assign address_phase = (state == IDLE) || (state == ERROR_SECOND) || ((state == RESPOND) && !response_error);
  assign transfer = address_phase && hsel && hready && htrans[1];
  assign transfer_error = (hsize != 3'd2) || (haddr[1:0] != 2'd0);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending_write <= 1'b0;
      pending_address <= '0;
    end else if (transfer) begin
      pending_write <= hwrite;
      pending_address <= haddr;
    end
  end

  // Bridge request
  // Address, write flag and data change only as the request rises. They have
  // no reset, so a transfer cut by hresetn still sees them stable in the core.
  logic raise_request;
  logic acknowledge_seen;
  logic abandon;

  assign raise_request = (state == WAIT) && !core_in_reset && !acknowledge_synced;
  assign acknowledge_seen = (state == ACCESS) && acknowledge_synced;
  assign abandon = (state == ACCESS) && !acknowledge_synced && core_in_reset;

  always_ff @(posedge hclk) begin
    if (raise_request) begin
      bridge_write <= pending_write;
      bridge_address <= pending_address;
      bridge_write_data <= hwdata;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bridge_request <= 1'b0;
    end else if (raise_request) begin
      bridge_request <= 1'b1;
    end else if (acknowledge_seen || abandon) begin
      bridge_request <= 1'b0;
    end
  end

  // Response capture
  // The core holds its read data and error stable while its acknowledge is
  // high, so they are taken here in the cycle the acknowledge is first seen.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      response_error <= 1'b0;
      read_data <= '0;
    end else if (acknowledge_seen) begin
      response_error <= bridge_error;
      read_data <= bridge_read_data;
    end
  end

  // Transfer state
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_synced) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (acknowledge_synced) begin
            state <= RESPOND;
          end else if (core_in_reset) begin
            state <= ERROR_FIRST;
          end
        end
        RESPOND: begin
          if (response_error) begin
            state <= ERROR_SECOND;
          end else if (transfer && transfer_error) begin
            state <= ERROR_FIRST;
          end else if (transfer) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (transfer && transfer_error) begin
            state <= ERROR_FIRST;
          end else if (transfer) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bus response
  always_comb begin
    case (state)
      WAIT,
      ACCESS: begin
        hreadyout = 1'b0;
        hresp = 1'b0;
      end
      RESPOND: begin
        hreadyout = !response_error;
        hresp = response_error;
      end
      ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp = 1'b1;
      end
      ERROR_SECOND: begin
        hreadyout = 1'b1;
        hresp = 1'b1;
      end
      default: begin
        hreadyout = 1'b1;
        hresp = 1'b0;
      end
    endcase
  end

  assign hrdata = read_data;

endmodule

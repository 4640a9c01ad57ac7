module register_bridge (
  // fabric side
  input  logic        clk_fabric,
  input  logic        rst_fabric,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        core_ready,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_LOAD,
    FABRIC_REQUEST,
    FABRIC_ERROR
  } fabric_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_IDLE,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  fabric_state_t fabric_state;
  core_state_t   core_state;

  // crossing signals
  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        core_running;
  logic        fabric_running;

  // held while request is high
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;

  // held while acknowledge is high
  logic [31:0] response_data;
  logic        response_error;

  logic [1:0]  fabric_settle;
  logic [4:0]  core_settle;
  logic        fabric_settled;
  logic        core_settled;
  logic        transfer;
  logic        transfer_bad;

  // synchronizers
  sync_2ff u_acknowledge_sync (
    .clk(clk_fabric),
    .rst(rst_fabric),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_core_running_sync (
    .clk(clk_fabric),
    .rst(rst_fabric),
    .d(~rst_core),
    .q(core_running)
  );

  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(request),
    .q(request_sync)
  );

  sync_2ff u_fabric_running_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(~rst_fabric),
    .q(fabric_running)
  );

  // The synchronizers read 0 from their own reset for two edges, so the fabric
  // half trusts them only after it has counted two edges out of reset.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      fabric_settle <= 2'b00;
    end else begin
      fabric_settle <= {fabric_settle[0], 1'b1};
    end
  end

  // The core half waits 16 edges after reset before it reads the request.
  // By then the fabric half has consumed any acknowledge raised before the
  // reset (three fabric cycles, then two core cycles to see the request fall),
  // so the response fields are never changed under a sampling fabric.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_settle <= '0;
    end else if (!core_settle[4]) begin
      core_settle <= core_settle + 5'd1;
    end
  end

  assign fabric_settled = fabric_settle[1];
  assign core_settled = core_settle[4];

  // address phase decode
  assign transfer = ahb_hsel & (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) & ahb_hready & ahb_hreadyout;
  assign transfer_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // fabric half
  // The held fields have no reset and never load during reset. A fabric reset
  // drops the request while the core half may still be sampling them.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      fabric_state <= FABRIC_IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            held_address <= ahb_haddr;
            held_write <= ahb_hwrite;
            if (transfer_bad) begin
              fabric_state <= FABRIC_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              fabric_state <= FABRIC_LOAD;
            end
          end
        end

        FABRIC_LOAD: begin
          held_write_data <= ahb_hwdata;
          if (fabric_settled) begin
            if (!core_running) begin
              fabric_state <= FABRIC_ERROR;
              ahb_hresp <= 1'b1;
            end else if (!acknowledge_sync) begin
              fabric_state <= FABRIC_REQUEST;
              request <= 1'b1;
            end
          end
        end

        FABRIC_REQUEST: begin
          if (!core_running) begin
            fabric_state <= FABRIC_ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              fabric_state <= FABRIC_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              fabric_state <= FABRIC_IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= response_data;
            end
          end
        end

        // second cycle of the error response
        default: begin
          fabric_state <= FABRIC_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // core half
  // The response fields have no reset either and change only on the edge
  // that raises acknowledge. The request fields have none and are read only
  // behind reg_request.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state <= CORE_WAIT_IDLE;
      acknowledge <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      case (core_state)
        // A request still high once the core half has settled was raised
        // before the core reset. It is answered with an error and never performed.
        CORE_WAIT_IDLE: begin
          if (core_settled) begin
            if (request_sync) begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
              response_error <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_IDLE: begin
          if (request_sync && fabric_running) begin
            if (core_ready) begin
              core_state <= CORE_ACCESS;
              reg_request <= 1'b1;
              reg_write <= held_write;
              reg_address <= held_address;
              reg_write_data <= held_write_data;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
              response_error <= 1'b1;
            end
          end
        end

        CORE_ACCESS: begin
          if (reg_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            response_data <= reg_read_data;
            response_error <= reg_error;
          end
        end

        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule

// Register ring node. Every ring byte passes seven stage registers and the
// output register, so it leaves eight clk_ring cycles after it came in. We
// check a request for this node when its header reaches stage 3, and staging
// and NODE_STATUS writes take effect at that edge. Three edges later, as the
// header moves to the output register, we settle the result, raise a commit,
// sample read data and write the response into the passing slots.
module rmsc_ring_node (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ring_in_valid,
  input  logic             ring_in_sop,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_sop,
  output logic [7:0]       ring_out_data,
  input  logic [3:0]       ring_node_id,
  output logic             commit_request,
  output logic             commit_at_frame,
  output logic [7:0]       commit_target,
  output logic [10:0]      staging_width,
  output logic [10:0]      staging_height,
  output logic             staging_blend_enable,
  output logic [2:0]       staging_blend_shift,
  output logic [15:0][4:0] staging_curve,
  input  logic             commit_acknowledge,
  input  logic [5:0]       status_flags,
  input  logic [7:0]       frame_number_gray,
  input  logic             pixel_in_reset
);

  // Packet fields
  localparam logic [1:0] COMMAND_READ = 2'b00;
  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_RESERVED = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;

  localparam logic [1:0] RESULT_OK = 2'b00;
  localparam logic [1:0] RESULT_REFUSED = 2'b01;
  localparam logic [1:0] RESULT_BAD_ACCESS = 2'b10;
  localparam logic [1:0] RESULT_BAD_COMMAND = 2'b11;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h04;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h05;
  localparam logic [7:0] ADDRESS_BLEND = 8'h06;
  localparam logic [7:0] ADDRESS_FRAME = 8'h07;
  localparam logic [3:0] ADDRESS_CURVE_PAGE = 4'h1;

  localparam logic [15:0] BLOCK_ID = 16'h524D;

  // Limits
  localparam logic [10:0] WIDTH_MIN = 11'd4;
  localparam logic [10:0] WIDTH_MAX = 11'd1024;
  localparam logic [10:0] HEIGHT_MIN = 11'd2;
  localparam logic [10:0] HEIGHT_MAX = 11'd1530;
  localparam logic [4:0] CURVE_MAX = 5'd16;

  // Pixel domain levels
  logic       acknowledge_sync;
  logic       pixel_reset_sync;
  logic [5:0] status_sync;
  logic [7:0] frame_gray_sync;

  rmsc_sync_cell u_acknowledge_sync (
    .clk      (clk),
    .data_in  (commit_acknowledge),
    .data_out (acknowledge_sync)
  );

  rmsc_sync_cell u_pixel_reset_sync (
    .clk      (clk),
    .data_in  (pixel_in_reset),
    .data_out (pixel_reset_sync)
  );

  for (genvar flag = 0; flag < 6; flag++) begin : g_status_sync
    rmsc_sync_cell u_status_sync (
      .clk      (clk),
      .data_in  (status_flags[flag]),
      .data_out (status_sync[flag])
    );
  end

  for (genvar index = 0; index < 8; index++) begin : g_frame_sync
    rmsc_sync_cell u_frame_sync (
      .clk      (clk),
      .data_in  (frame_number_gray[index]),
      .data_out (frame_gray_sync[index])
    );
  end

  // Frame number back from Gray code
  logic [7:0] frame_number;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      frame_number[index] = ^(frame_gray_sync >> index);
    end
  end

  // Byte stages, index 0 nearest the input
  logic [6:0]      byte_valid;
  logic [6:0]      byte_sop;
  logic [6:0][7:0] byte_data;

  // Packet framing
  logic [1:0] bytes_due;
  logic [1:0] bytes_due_next;
  logic       malformed_event;

  always_comb begin
    bytes_due_next = 2'd0;
    malformed_event = 1'b0;
    if (byte_valid[0] && byte_sop[0]) begin
      bytes_due_next = 2'd3;
      malformed_event = bytes_due != 2'd0;
    end else if (byte_valid[0]) begin
      if (bytes_due == 2'd0) begin
        malformed_event = 1'b1;
      end else begin
        bytes_due_next = bytes_due - 2'd1;
      end
    end else begin
      malformed_event = bytes_due != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bytes_due <= 2'd0;
    end else begin
      bytes_due <= bytes_due_next;
    end
  end

  // Request decode
  // A header in stage 3 followed by three valid bytes without SOP is a whole
  // packet, whatever came before it.
  logic        packet_complete;
  logic [1:0]  command;
  logic [7:0]  address;
  logic [10:0] write_quads;
  logic [6:0]  write_low;
  logic        request_here;
  logic        is_write;

  assign packet_complete = byte_valid[3] && byte_sop[3]
                        && byte_valid[2] && !byte_sop[2]
                        && byte_valid[1] && !byte_sop[1]
                        && byte_valid[0] && !byte_sop[0];
  assign command = byte_data[3][1:0];
  assign address = byte_data[2];
  assign write_quads = {byte_data[1][2:0], byte_data[0]};
  assign write_low = byte_data[0][6:0];
  assign request_here = reset_n
                     && packet_complete
                     && byte_data[3][7:4] == ring_node_id
                     && command != COMMAND_RESPONSE;
  assign is_write = command == COMMAND_WRITE;

  // Address and access checks
  logic       address_curve;
  logic [3:0] curve_index;
  logic       address_staging;
  logic       readable;
  logic       writable;

  assign address_curve = address[7:4] == ADDRESS_CURVE_PAGE;
  assign curve_index = address[3:0];
  assign address_staging = address_curve
                        || address == ADDRESS_WIDTH
                        || address == ADDRESS_HEIGHT
                        || address == ADDRESS_BLEND;
  assign readable = address_curve || address <= ADDRESS_FRAME;
  assign writable = address_staging
                 || address == ADDRESS_NODE_STATUS
                 || address == ADDRESS_COMMIT;

  // State and value checks
  // A COMMIT write and reads of STATUS and FRAME depend on the pixel domain,
  // so the pixel-reset flag refuses them here and again as they settle.
  logic commit_pending;
  logic pixel_dependent;
  logic refused;
  logic out_of_range;

  assign commit_pending = commit_request || acknowledge_sync;
  assign pixel_dependent = is_write ? address == ADDRESS_COMMIT
                                    : address == ADDRESS_STATUS || address == ADDRESS_FRAME;

  assign refused = (is_write && (address_staging || address == ADDRESS_COMMIT) && commit_pending)
                || (pixel_dependent && pixel_reset_sync);

  always_comb begin
    out_of_range = 1'b0;
    if (address == ADDRESS_WIDTH) begin
      out_of_range = write_quads < WIDTH_MIN || write_quads > WIDTH_MAX;
    end
    if (address == ADDRESS_HEIGHT) begin
      out_of_range = write_quads < HEIGHT_MIN || write_quads > HEIGHT_MAX;
    end
    if (address_curve) begin
      out_of_range = write_low[4:0] > CURVE_MAX;
    end
  end

  logic [1:0] result;

  always_comb begin
    if (command == COMMAND_RESERVED) begin
      result = RESULT_BAD_COMMAND;
    end else if (is_write ? !writable : !readable) begin
      result = RESULT_BAD_ACCESS;
    end else if (refused) begin
      result = RESULT_REFUSED;
    end else if (is_write && out_of_range) begin
      result = RESULT_BAD_ACCESS;
    end else begin
      result = RESULT_OK;
    end
  end

  logic write_accept;

  assign write_accept = request_here && is_write && result == RESULT_OK;

  // Settling record
  // Decodes come at least four edges apart, because a packet is four bytes,
  // so one record settles before the next request is decoded and requests
  // take effect in packet order.
  logic [2:0] settle_stage;
  logic [1:0] settle_result;
  logic       settle_pixel;
  logic       settle_here;
  logic       settle_refused;
  logic [1:0] final_result;

  assign settle_here = reset_n && settle_stage[2];
  assign settle_refused = settle_pixel && pixel_reset_sync;
  assign final_result = settle_refused ? RESULT_REFUSED : settle_result;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_stage <= 3'b000;
    end else begin
      settle_stage <= {settle_stage[1:0], request_here};
    end
  end

  always_ff @(posedge clk) begin
    if (request_here) begin
      settle_result <= result;
      settle_pixel <= pixel_dependent && result == RESULT_OK;
    end else if (settle_refused) begin
      settle_result <= RESULT_REFUSED;
      settle_pixel <= 1'b0;
    end
  end

  // Settling request, from the header and address now in stages 6 and 5
  logic [1:0] settle_command;
  logic [7:0] settle_address;
  logic       read_accept;
  logic       commit_accept;

  assign settle_command = byte_data[6][1:0];
  assign settle_address = byte_data[5];
  assign read_accept = settle_here && settle_command == COMMAND_READ && final_result == RESULT_OK;
  assign commit_accept = settle_here
                      && settle_command == COMMAND_WRITE
                      && settle_address == ADDRESS_COMMIT
                      && final_result == RESULT_OK;

  // Read data
  logic        malformed;
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'h0000;
    if (settle_address[7:4] == ADDRESS_CURVE_PAGE) begin
      read_data[4:0] = staging_curve[settle_address[3:0]];
    end else begin
      case (settle_address)
        ADDRESS_ID: read_data = BLOCK_ID;
        ADDRESS_NODE_STATUS: read_data[2:0] = {malformed, pixel_reset_sync, commit_pending};
        ADDRESS_STATUS: read_data[5:0] = status_sync;
        ADDRESS_WIDTH: read_data[10:0] = staging_width;
        ADDRESS_HEIGHT: read_data[10:0] = staging_height;
        ADDRESS_BLEND: read_data[6:0] = {staging_blend_shift, 3'b000, staging_blend_enable};
        ADDRESS_FRAME: read_data[7:0] = frame_number;
        default: read_data = 16'h0000;
      endcase
    end
  end

  // Byte stages and output
  // Read data goes into the stages that byte 2 and byte 3 enter at the
  // settling edge, and the header goes straight into the output register.
  logic       forward_valid;
  logic [7:0] response_header;

  assign forward_valid = reset_n && byte_valid[6];
  assign response_header = {ring_node_id, final_result, COMMAND_RESPONSE};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      byte_valid <= 7'b0000000;
    end else begin
      byte_valid <= {byte_valid[5:0], ring_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    byte_sop <= {byte_sop[5:0], ring_in_sop};
    byte_data[0] <= ring_in_data;
    byte_data[1] <= byte_data[0];
    byte_data[2] <= byte_data[1];
    byte_data[3] <= byte_data[2];
    byte_data[4] <= read_accept ? read_data[7:0] : byte_data[3];
    byte_data[5] <= read_accept ? read_data[15:8] : byte_data[4];
    byte_data[6] <= byte_data[5];
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= forward_valid;
    ring_out_sop <= forward_valid && byte_sop[6];
    if (!forward_valid) begin
      ring_out_data <= 8'h00;
    end else if (settle_here) begin
      ring_out_data <= response_header;
    end else begin
      ring_out_data <= byte_data[6];
    end
  end

  // Node status
  logic clear_malformed;

  assign clear_malformed = write_accept && address == ADDRESS_NODE_STATUS && write_low[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      malformed <= 1'b0;
    end else if (malformed_event) begin
      malformed <= 1'b1;
    end else if (clear_malformed) begin
      malformed <= 1'b0;
    end
  end

  // Commit request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_request <= 1'b0;
    end else if (commit_accept) begin
      commit_request <= 1'b1;
    end else if (acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  // Staging registers and the commit target
  // These reset one cycle after the request drops, so the pixel domain never
  // copies them while they change. The target is written with the request
  // and, like the staging registers, holds while the commit is pending.
  logic staging_reset_n;

  always_ff @(posedge clk) begin
    staging_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!staging_reset_n) begin
      commit_at_frame <= 1'b0;
      commit_target <= 8'd0;
    end else if (commit_accept) begin
      // Write data bytes 2 and 3 are in stages 4 and 3 as the COMMIT settles
      commit_at_frame <= byte_data[4][0];
      commit_target <= byte_data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!staging_reset_n) begin
      staging_width <= rmsc_pkg::WIDTH_RESET;
      staging_height <= rmsc_pkg::HEIGHT_RESET;
      staging_blend_enable <= rmsc_pkg::BLEND_ENABLE_RESET;
      staging_blend_shift <= rmsc_pkg::BLEND_SHIFT_RESET;
      staging_curve <= rmsc_pkg::CURVE_RESET;
    end else if (write_accept) begin
      if (address == ADDRESS_WIDTH) begin
        staging_width <= write_quads;
      end
      if (address == ADDRESS_HEIGHT) begin
        staging_height <= write_quads;
      end
      if (address == ADDRESS_BLEND) begin
        staging_blend_enable <= write_low[0];
        staging_blend_shift <= write_low[6:4];
      end
      if (address_curve) begin
        staging_curve[curve_index] <= write_low[4:0];
      end
    end
  end

endmodule

// Pixel-domain side of the configuration commit. We count the frames that
// start, synchronize the ring's commit request, and at the first accepted
// frame start that the commit is due at we copy the staging registers into
// the active registers, clear the sticky status flags and raise the
// acknowledge. The acknowledge falls once the request is seen low, which
// completes the four-phase handshake.
module rmsc_config_sync (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             commit_request,
  input  logic             commit_at_frame,
  input  logic [7:0]       commit_target,
  input  logic [10:0]      staging_width,
  input  logic [10:0]      staging_height,
  input  logic             staging_blend_enable,
  input  logic [2:0]       staging_blend_shift,
  input  logic [15:0][4:0] staging_curve,
  output logic             commit_acknowledge,
  input  logic             frame_start,
  input  logic [4:0]       status_events,
  output logic [5:0]       status_flags,
  output logic [7:0]       frame_number_gray,
  output logic [10:0]      width_quads,
  output logic [10:0]      height_quads,
  output logic             blend_enable,
  output logic [2:0]       blend_shift,
  output logic [15:0][4:0] curve
);

  // Frame numbers
  logic [7:0] frame_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_number <= 8'd0;
    end else if (frame_start) begin
      frame_number <= frame_number + 8'd1;
    end
  end

  // The Gray copy follows the count one cycle later and needs no reset of its
  // own. It feeds the ring's synchronizers directly, one bit each.
  always_ff @(posedge clk) begin
    frame_number_gray <= frame_number ^ (frame_number >> 1);
  end

  // Commit request
  // The synchronizer has no reset, so a request that is pending across a
  // pixel reset is still seen, and applied, after it.
  logic       request_sync;
  logic [7:0] frame_distance;
  logic       commit_due;
  logic       commit_late;
  logic       apply;

  rmsc_sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (request_sync)
  );

  // A commit with a target is due in that frame and the 127 after it, and
  // late in all but the first.
  assign frame_distance = frame_number - commit_target;
  assign commit_due = !commit_at_frame || !frame_distance[7];
  assign commit_late = commit_at_frame && frame_distance != 8'd0;

  assign apply = frame_start && request_sync && !commit_acknowledge && commit_due;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_acknowledge <= 1'b0;
    end else if (apply) begin
      commit_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // Sticky status
  // An event in the cycle of a commit sets its flag, because set wins over
  // the commit's clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_flags <= 6'b000000;
    end else if (apply) begin
      status_flags <= {commit_late, status_events};
    end else begin
      status_flags <= status_flags | {1'b0, status_events};
    end
  end

  // Active registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      width_quads <= rmsc_pkg::WIDTH_RESET;
      height_quads <= rmsc_pkg::HEIGHT_RESET;
      blend_enable <= rmsc_pkg::BLEND_ENABLE_RESET;
      blend_shift <= rmsc_pkg::BLEND_SHIFT_RESET;
      curve <= rmsc_pkg::CURVE_RESET;
    end else if (apply) begin
      width_quads <= staging_width;
      height_quads <= staging_height;
      blend_enable <= staging_blend_enable;
      blend_shift <= staging_blend_shift;
      curve <= staging_curve;
    end
  end

endmodule

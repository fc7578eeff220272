// Fit CORDIC, vectoring for the passes and rotation for the feeder

module cei_fit_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               rotation,

  // vectoring input, the determinant and its shift
  input  logic               det_valid,
  input  logic signed [33:0] det_re,
  input  logic signed [33:0] det_im,
  input  logic [4:0]         shift,

  // rotation input, the model phase of the next pilot
  input  logic               phase_valid,
  input  logic [15:0]        phase,

  // vectoring angle, 14 iterations in registers and the 15th here
  output logic               angle_valid,
  output logic [15:0]        angle,

  // rotation has left the shared stages
  output logic               shared_done,

  // rotation phasor {sin, cos}
  output logic               phasor_valid,
  output logic [31:0]        phasor
);

  localparam int STAGES = 7;
  localparam logic signed [19:0] GAIN_START = 20'sd19898;
  localparam logic [15:0] ANGLES [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic [15:0]        z;
  } vector_t;

  // one iteration, counterclockwise when rotating toward z = 0 or lifting a negative y
  function automatic vector_t iterate(input vector_t state, input int index, input logic rotating);
    logic counterclockwise;
    vector_t result;
    counterclockwise = rotating ? ~state.z[15] : state.y[19];
    if (counterclockwise) begin
      result.x = state.x - (state.y >>> index);
      result.y = state.y + (state.x >>> index);
      result.z = state.z - ANGLES[index];
    end else begin
      result.x = state.x + (state.y >>> index);
      result.y = state.y - (state.x >>> index);
      result.z = state.z + ANGLES[index];
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    if (value < -20'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  vector_t            stage_state [STAGES + 1];
  logic               stage_valid [STAGES + 1];
  logic               stage_flip [STAGES + 1];
  logic signed [33:0] shifted_re;
  logic signed [33:0] shifted_im;
  logic [15:0]        alpha;
  vector_t            start_state;
  vector_t            tail_next;
  logic signed [19:0] tail_x_raw;
  logic signed [19:0] tail_y_raw;
  logic               tail_valid;
  logic               tail_flip;
  logic signed [19:0] tail_x;
  logic signed [19:0] tail_y;

  // normalize, then turn a negative x into the right half plane
  assign shifted_re = det_re >>> shift;
  assign shifted_im = det_im >>> shift;

  // fold the rotation angle into a quarter turn about zero
  assign alpha = -phase;

  always_comb begin
    if (rotation) begin
      start_state.x = GAIN_START;
      start_state.y = '0;
      start_state.z = {alpha[14], alpha[14:0]};
    end else if (det_re[33]) begin
      start_state.x = 20'(-shifted_re);
      start_state.y = 20'(-shifted_im);
      start_state.z = 16'h8000;
    end else begin
      start_state.x = shifted_re[19:0];
      start_state.y = shifted_im[19:0];
      start_state.z = '0;
    end
  end

  always_ff @(posedge clk) begin
    stage_state[0] <= start_state;
    stage_flip[0] <= alpha[15] ^ alpha[14];
  end

  // iterations 0 to 13, two a stage
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_state[stage] <= iterate(iterate(stage_state[stage - 1], 2 * stage - 2, rotation), 2 * stage - 1, rotation);
      stage_flip[stage] <= stage_flip[stage - 1];
    end
  end

  // finish the vectoring angle, iteration 15 adds nothing
  assign angle = stage_state[STAGES].y[19] ? stage_state[STAGES].z - 16'd1 : stage_state[STAGES].z + 16'd1;

  // iterations 14 and 15 of the rotation, whose angle is no longer needed
  assign tail_next = iterate(iterate(stage_state[STAGES], 14, 1'b1), 15, 1'b1);

  always_ff @(posedge clk) begin
    tail_x_raw <= tail_next.x;
    tail_y_raw <= tail_next.y;
    tail_flip <= stage_flip[STAGES];
  end

  // undo the fold and saturate
  assign tail_x = tail_flip ? -tail_x_raw : tail_x_raw;
  assign tail_y = tail_flip ? -tail_y_raw : tail_y_raw;
  assign phasor = {saturate(tail_y), saturate(tail_x)};

  // valids
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= STAGES; stage++)
        stage_valid[stage] <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      stage_valid[0] <= rotation ? phase_valid : det_valid;
      for (int stage = 1; stage <= STAGES; stage++)
        stage_valid[stage] <= stage_valid[stage - 1];
      tail_valid <= stage_valid[STAGES] & rotation;
    end
  end

  assign angle_valid = stage_valid[STAGES] & ~rotation;
  assign shared_done = stage_valid[STAGES] & rotation;
  assign phasor_valid = tail_valid;

endmodule

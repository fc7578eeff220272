// Fit CORDIC, vectoring for the passes and rotation for the feeder

module cei_fit_cordic #(
  parameter int STAGES = 15
)
(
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

  // vectoring angle after iteration 14, iteration 15 adds nothing
  output logic               angle_valid,
  output logic [15:0]        angle,

  // rotation has left the shared stages
  output logic               shared_done,

  // rotation phasor {sin, cos}
  output logic               phasor_valid,
  output logic [31:0]        phasor
);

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

  // one iteration, counterclockwise where the turn copies are set
  function automatic vector_t iterate(input vector_t state, input int index, input logic [2:0] turn);
    vector_t result;
    result.x = turn[0] ? state.x - (state.y >>> index) : state.x + (state.y >>> index);
    result.y = turn[1] ? state.y + (state.x >>> index) : state.y - (state.x >>> index);
    result.z = turn[2] ? state.z - ANGLES[index] : state.z + ANGLES[index];
    return result;
  endfunction

  // turn toward z = 0 when rotating, lift a negative y when vectoring
  function automatic logic [2:0] next_turn(input vector_t state, input logic rotating);
    return {3{rotating ? ~state.z[15] : state.y[19]}};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    if (value < -20'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  logic               shifted_valid;
  logic               start_valid;
  logic signed [19:0] shifted_re;
  logic signed [19:0] shifted_im;
  logic               shifted_negative;
  logic [15:0]        alpha;
  vector_t            start_state;
  vector_t            stage_next [1:STAGES];
  vector_t            stage_state [STAGES + 1];
  logic [2:0]         stage_turn [STAGES + 1];
  logic               stage_valid [STAGES + 1];
  logic               stage_rotation [STAGES + 1];
  logic               stage_flip [STAGES + 1];
  vector_t            tail_next;
  logic signed [19:0] tail_x_raw;
  logic signed [19:0] tail_y_raw;
  logic               tail_valid;
  logic               tail_flip;
  logic signed [19:0] tail_x;
  logic signed [19:0] tail_y;

  // normalize, |x| and |y| are at most 2^16 after the shift
  always_ff @(posedge clk) begin
    if (det_valid) begin
      shifted_re <= 20'(det_re >>> shift);
      shifted_im <= 20'(det_im >>> shift);
      shifted_negative <= det_re[33];
    end
  end

  // fold the rotation angle into a quarter turn about zero
  assign alpha = -phase;

  // turn a negative x into the right half plane, or start the rotation
  always_comb begin
    if (rotation) begin
      start_state.x = GAIN_START;
      start_state.y = '0;
      start_state.z = {alpha[14], alpha[14:0]};
    end else if (shifted_negative) begin
      start_state.x = -shifted_re;
      start_state.y = -shifted_im;
      start_state.z = 16'h8000;
    end else begin
      start_state.x = shifted_re;
      start_state.y = shifted_im;
      start_state.z = '0;
    end
  end

  // Load each stage's vector only with a valid item, but its mode in every cycle, because
  // angle_valid, shared_done and tail_valid read the mode and the vector has no reset.
  assign start_valid = rotation ? phase_valid : shifted_valid;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      stage_state[0] <= start_state;
      stage_turn[0] <= next_turn(start_state, rotation);
      stage_flip[0] <= alpha[15] ^ alpha[14];
    end
    stage_rotation[0] <= rotation;
  end

  // iterations 0 to 14, one a stage
  // Each stage carries its own mode and three copies of its next turn, one each for x, y
  // and z, so that no select fans out over a whole stage.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    assign stage_next[stage] = iterate(stage_state[stage - 1], stage - 1, stage_turn[stage - 1]);

    always_ff @(posedge clk) begin
      if (stage_valid[stage - 1]) begin
        stage_state[stage] <= stage_next[stage];
        stage_turn[stage] <= next_turn(stage_next[stage], stage_rotation[stage - 1]);
        stage_flip[stage] <= stage_flip[stage - 1];
      end
      stage_rotation[stage] <= stage_rotation[stage - 1];
    end
  end

  assign angle = stage_state[STAGES].z;

  // iteration 15 of the rotation, whose angle is no longer needed
  assign tail_next = iterate(stage_state[STAGES], 15, stage_turn[STAGES]);

  always_ff @(posedge clk) begin
    if (shared_done) begin
      tail_x_raw <= tail_next.x;
      tail_y_raw <= tail_next.y;
      tail_flip <= stage_flip[STAGES];
    end
  end

  // undo the fold and saturate
  assign tail_x = tail_flip ? -tail_x_raw : tail_x_raw;
  assign tail_y = tail_flip ? -tail_y_raw : tail_y_raw;
  assign phasor = {saturate(tail_y), saturate(tail_x)};

  // valids
  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_valid <= 1'b0;
      for (int stage = 0; stage <= STAGES; stage++)
        stage_valid[stage] <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      shifted_valid <= det_valid;
      stage_valid[0] <= start_valid;
      for (int stage = 1; stage <= STAGES; stage++)
        stage_valid[stage] <= stage_valid[stage - 1];
      tail_valid <= stage_valid[STAGES] & stage_rotation[STAGES];
    end
  end

  assign angle_valid = stage_valid[STAGES] & ~stage_rotation[STAGES];
  assign shared_done = stage_valid[STAGES] & stage_rotation[STAGES];
  assign phasor_valid = tail_valid;

endmodule

// simulation-only stand-in for svm_projection, computed in C++ through DPI
package svm_projection_pkg;
  localparam int LATENCY = 40;
endpackage

module svm_projection #(
  parameter int CAMERA_WIDTH = 1280,
  parameter int CAMERA_HEIGHT = 800,
  parameter string TABLES = "model/tables/"
) (
  input  logic                       clk,
  input  logic                       reset,
  input  svm_pkg::camera_registers_t cameras [svm_pkg::CAMERAS],
  input  logic                       in_valid,
  input  logic [1:0]                 in_camera,
  input  logic signed [39:0]         in_q [3],
  output logic                       out_valid,
  output logic signed [20:0]         out_u,
  output logic signed [20:0]         out_v,
  output logic                       out_covered,
  output logic [17:0]                out_lens
);

  localparam int LATENCY = svm_projection_pkg::LATENCY;

  import "DPI-C" function void projection_standin(
    input longint qx, input longint qy, input longint qz,
    input int k1, input int k3, input int k5, input int k7, input int k9,
    input int center_x, input int center_y, input int scale_x, input int scale_y,
    input int width, input int height,
    output int u, output int v, output int covered, output int lens);

  typedef struct packed {
    logic valid;
    svm_pkg::coord_t u;
    svm_pkg::coord_t v;
    logic covered;
    logic [17:0] lens;
  } result_t;

  result_t stages [LATENCY];

  always_ff @(posedge clk) begin
    int u, v, covered, lens;
    svm_pkg::camera_registers_t source;
    source = cameras[in_camera];
    u = 0;
    v = 0;
    covered = 0;
    lens = 0;
    if (in_valid)
      projection_standin(longint'(in_q[0]), longint'(in_q[1]), longint'(in_q[2]),
                         int'($signed(source.poly[0])), int'($signed(source.poly[1])), int'($signed(source.poly[2])),
                         int'($signed(source.poly[3])), int'($signed(source.poly[4])),
                         int'(source.center_x), int'(source.center_y), int'(source.scale_x), int'(source.scale_y),
                         CAMERA_WIDTH, CAMERA_HEIGHT, u, v, covered, lens);
    stages[0] <= '{valid: in_valid && !reset, u: svm_pkg::coord_t'(u), v: svm_pkg::coord_t'(v),
                   covered: covered != 0, lens: 18'(lens)};
    for (int stage = 1; stage < LATENCY; stage++)
      stages[stage] <= stages[stage-1];
  end

  assign out_valid = stages[LATENCY-1].valid;
  assign out_u = stages[LATENCY-1].u;
  assign out_v = stages[LATENCY-1].v;
  assign out_covered = stages[LATENCY-1].covered;
  assign out_lens = stages[LATENCY-1].lens;

endmodule

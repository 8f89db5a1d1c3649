package svm_projection_pkg;

  // cycles through a MULT18X18D with its input and output registers, and through a table
  localparam int PRODUCT = 2;
  localparam int READ = 2;

  // register stages, the input registers being stage 1
  localparam int STAGE_INPUT = 1;
  localparam int STAGE_MAGNITUDE = 2;
  localparam int STAGE_BYTES = 3;
  localparam int STAGE_COARSE = 4;
  localparam int STAGE_ALIGNED = 5;
  localparam int STAGE_NORMAL = 6;

  localparam int STAGE_SQUARES = STAGE_NORMAL + PRODUCT;
  localparam int STAGE_PARTIAL = STAGE_SQUARES + 1;
  localparam int STAGE_LENGTH = STAGE_PARTIAL + 1;

  localparam int STAGE_ROOT_INDEX = STAGE_LENGTH + 1;
  localparam int STAGE_ROOT_WORD = STAGE_ROOT_INDEX + READ;
  localparam int STAGE_ROOT_STEP = STAGE_ROOT_WORD + PRODUCT;
  localparam int STAGE_ROOT_FALLING = STAGE_ROOT_STEP + 1;
  localparam int STAGE_ROOT = STAGE_ROOT_FALLING + 1;

  localparam int STAGE_COSINE_PRODUCT = STAGE_ROOT + PRODUCT;
  localparam int STAGE_COSINE_ROUNDED = STAGE_COSINE_PRODUCT + 1;
  localparam int STAGE_COSINE = STAGE_COSINE_ROUNDED + 1;
  localparam int STAGE_ANGLE_INDEX = STAGE_COSINE + 1;
  localparam int STAGE_ANGLE_WORDS = STAGE_ANGLE_INDEX + READ;
  localparam int STAGE_ANGLE_STEPS = STAGE_ANGLE_WORDS + PRODUCT;
  localparam int STAGE_ANGLE_FALLING = STAGE_ANGLE_STEPS + 1;
  localparam int STAGE_ANGLE = STAGE_ANGLE_FALLING + 1;

  // Horner step i multiplies at STAGE_ANGLE + 4 i, adds one stage after its product and
  // saturates one stage after that
  localparam int HORNER_STEPS = 3;
  localparam int HORNER_STRIDE = PRODUCT + 2;
  localparam int STAGE_TAIL = STAGE_ANGLE + HORNER_STEPS * HORNER_STRIDE + PRODUCT + 1;
  localparam int STAGE_RATIO = STAGE_TAIL + 1;
  localparam int STAGE_RATIO_PART = STAGE_RATIO + 1;

  localparam int STAGE_LENS_PRODUCT = STAGE_RATIO_PART + PRODUCT;
  localparam int STAGE_LENS_SUM = STAGE_LENS_PRODUCT + 1;
  localparam int STAGE_LENS = STAGE_LENS_SUM + 1;
  localparam int STAGE_LENS_ROUNDED = STAGE_LENS + 1;

  localparam int STAGE_GAIN_PRODUCTS = STAGE_LENS + PRODUCT;
  localparam int STAGE_GAIN_SUM = STAGE_GAIN_PRODUCTS + 1;
  localparam int STAGE_GAIN_WINDOW = STAGE_GAIN_SUM + 1;
  localparam int STAGE_GAIN = STAGE_GAIN_WINDOW + 1;

  localparam int STAGE_FOCAL_PRODUCTS = STAGE_GAIN + PRODUCT;
  localparam int STAGE_OFFSET_PRODUCTS = STAGE_FOCAL_PRODUCTS + PRODUCT;
  localparam int STAGE_OFFSET_SUM = STAGE_OFFSET_PRODUCTS + 1;
  localparam int STAGE_OFFSET_WINDOW = STAGE_OFFSET_SUM + 1;
  localparam int STAGE_OFFSET = STAGE_OFFSET_WINDOW + 1;
  localparam int STAGE_COORDINATE = STAGE_OFFSET + 1;
  localparam int STAGE_SATURATED = STAGE_COORDINATE + 1;
  localparam int STAGE_OUTPUT = STAGE_SATURATED + 1;

  // cycles from in_valid to out_valid
  localparam int LATENCY /*verilator public*/ = STAGE_OUTPUT;

endpackage

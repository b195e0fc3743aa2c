`timescale 1ns/1ps

package scc_model_pkg;

  // SIZES
  localparam int LANES        = 8;
  localparam int NODE_CYCLES  = 64 / LANES;
  localparam int LATENCY      = 16 + NODE_CYCLES;
  localparam int GRID_NODES   = 4096;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_T0        = 16'h0010;
  localparam logic [15:0] ADDR_VDRIFT    = 16'h0014;
  localparam logic [15:0] ADDR_Z0        = 16'h0018;
  localparam logic [15:0] ADDR_GX_SCALE  = 16'h0020;
  localparam logic [15:0] ADDR_GX_OFFSET = 16'h0024;
  localparam logic [15:0] ADDR_GY_SCALE  = 16'h0028;
  localparam logic [15:0] ADDR_GY_OFFSET = 16'h002C;
  localparam logic [15:0] ADDR_GZ_SCALE  = 16'h0030;
  localparam logic [15:0] ADDR_GZ_OFFSET = 16'h0034;
  localparam logic [15:0] ADDR_COS       = 16'h0038;
  localparam logic [15:0] ADDR_SIN       = 16'h003C;
  localparam logic [15:0] ADDR_GRID      = 16'h4000;

  localparam logic [31:0] ID_VALUE = {16'h5CC0, 8'h01, 8'(LANES)};

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_LOAD   = 32'h2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // CLAMP LIMITS OF THE GRID COORDINATE
  localparam longint U_MIN = 4096;
  localparam longint U_MAX = 57343;

  typedef enum int {REGISTER_NONE, REGISTER_ID, REGISTER_CTRL, REGISTER_STATUS,
                    REGISTER_CONSTANT, REGISTER_GRID} register_kind_t;

  // Raw register contents, interpreted as signed where the format says so
  typedef struct packed {
    logic [19:0]       t0;
    logic [15:0]       vdrift;
    logic [23:0]       z0;
    logic [2:0][17:0]  scale;    // x, y, z
    logic [2:0][19:0]  offset;   // x, y, z
    logic [17:0]       cosine;
    logic [17:0]       sine;
  } constants_t;

  typedef struct {
    longint x;
    longint y;
    longint z;
    longint t;
    longint u [3];
    int     i0 [3];
    longint fraction [3];
    bit     clamped [3];
    bit     row_flag;
    logic [19:0] tag;
  } cluster_state_t;

  // GRID IMAGE
  logic [31:0] grid_image [GRID_NODES];

  // HELPERS
  // Functions without side effects are kept out of line, so the compiled bench stays small.
  function automatic longint sign_extend(longint value, int width);
    /*verilator no_inline_task*/
    int shift = 64 - width;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int node_index(int ix, int iy, int iz);
    /*verilator no_inline_task*/
    return 256 * iz + 16 * iy + ix;
  endfunction

  function automatic logic [15:0] node_address(int index);
    /*verilator no_inline_task*/
    return ADDR_GRID + 16'(4 * index);
  endfunction

  function automatic int node_of_address(logic [15:0] address);
    /*verilator no_inline_task*/
    return int'(address[13:2]);
  endfunction

  function automatic void node_coordinates(int index, output int ix, output int iy, output int iz);
    /*verilator no_inline_task*/
    ix = index % 16;
    iy = (index / 16) % 16;
    iz = index / 256;
  endfunction

  // Bank {iz[0], iy[0], ix[0]} and word {iz[3:1], iy[3:1], ix[3:1]}
  function automatic logic [2:0] node_bank(int index);
    /*verilator no_inline_task*/
    int ix, iy, iz;
    node_coordinates(index, ix, iy, iz);
    return {iz[0], iy[0], ix[0]};
  endfunction

  function automatic logic [8:0] node_word(int index);
    /*verilator no_inline_task*/
    int ix, iy, iz;
    node_coordinates(index, ix, iy, iz);
    return {iz[3:1], iy[3:1], ix[3:1]};
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] strobe);
    /*verilator no_inline_task*/
    logic [31:0] merged = old_word;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = new_word[8*b +: 8];
    return merged;
  endfunction

  // REGISTER DECODE
  function automatic register_kind_t register_kind(logic [15:0] address);
    /*verilator no_inline_task*/
    logic [15:0] word = {address[15:2], 2'b00};
    if (word >= 16'h4000 && word <= 16'h7FFC)
      return REGISTER_GRID;
    case (word)
      ADDR_ID:     return REGISTER_ID;
      ADDR_CTRL:   return REGISTER_CTRL;
      ADDR_STATUS: return REGISTER_STATUS;
      ADDR_T0, ADDR_VDRIFT, ADDR_Z0,
      ADDR_GX_SCALE, ADDR_GX_OFFSET, ADDR_GY_SCALE, ADDR_GY_OFFSET,
      ADDR_GZ_SCALE, ADDR_GZ_OFFSET, ADDR_COS, ADDR_SIN:
                   return REGISTER_CONSTANT;
      default:     return REGISTER_NONE;
    endcase
  endfunction

  function automatic logic [31:0] constant_mask(logic [15:0] address);
    /*verilator no_inline_task*/
    case ({address[15:2], 2'b00})
      ADDR_T0:                                        return 32'h000F_FFFF;
      ADDR_VDRIFT:                                    return 32'h0000_FFFF;
      ADDR_Z0:                                        return 32'h00FF_FFFF;
      ADDR_GX_SCALE, ADDR_GY_SCALE, ADDR_GZ_SCALE:    return 32'h0003_FFFF;
      ADDR_GX_OFFSET, ADDR_GY_OFFSET, ADDR_GZ_OFFSET: return 32'h000F_FFFF;
      ADDR_COS, ADDR_SIN:                             return 32'h0003_FFFF;
      default:                                        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] constant_read(constants_t c, logic [15:0] address);
    /*verilator no_inline_task*/
    case ({address[15:2], 2'b00})
      ADDR_T0:        return 32'(c.t0);
      ADDR_VDRIFT:    return 32'(c.vdrift);
      ADDR_Z0:        return 32'(c.z0);
      ADDR_GX_SCALE:  return 32'(c.scale[0]);
      ADDR_GX_OFFSET: return 32'(c.offset[0]);
      ADDR_GY_SCALE:  return 32'(c.scale[1]);
      ADDR_GY_OFFSET: return 32'(c.offset[1]);
      ADDR_GZ_SCALE:  return 32'(c.scale[2]);
      ADDR_GZ_OFFSET: return 32'(c.offset[2]);
      ADDR_COS:       return 32'(c.cosine);
      ADDR_SIN:       return 32'(c.sine);
      default:        return 32'h0;
    endcase
  endfunction

  function automatic constants_t constant_write(constants_t c, logic [15:0] address,
                                                logic [31:0] data, logic [3:0] strobe);
    /*verilator no_inline_task*/
    constants_t updated = c;
    logic [31:0] value = merge_strobes(constant_read(c, address), data, strobe)
                         & constant_mask(address);
    case ({address[15:2], 2'b00})
      ADDR_T0:        updated.t0        = value[19:0];
      ADDR_VDRIFT:    updated.vdrift    = value[15:0];
      ADDR_Z0:        updated.z0        = value[23:0];
      ADDR_GX_SCALE:  updated.scale[0]  = value[17:0];
      ADDR_GX_OFFSET: updated.offset[0] = value[19:0];
      ADDR_GY_SCALE:  updated.scale[1]  = value[17:0];
      ADDR_GY_OFFSET: updated.offset[1] = value[19:0];
      ADDR_GZ_SCALE:  updated.scale[2]  = value[17:0];
      ADDR_GZ_OFFSET: updated.offset[2] = value[19:0];
      ADDR_COS:       updated.cosine    = value[17:0];
      ADDR_SIN:       updated.sine      = value[17:0];
      default: ;
    endcase
    return updated;
  endfunction

  // SECTOR AND GRID COORDINATES
  function automatic cluster_state_t cluster_state(constants_t c, logic [63:0] cluster);
    /*verilator no_inline_task*/
    cluster_state_t s;
    longint row   = longint'(cluster[7:0]);
    longint pad   = sign_extend(longint'(cluster[23:8]), 16);
    longint time_ = longint'(cluster[43:24]);
    longint product;

    if (row < 63)
      s.x = 108608 + 960 * row;
    else if (row < 127)
      s.x = 172288 + 1280 * (row - 63);
    else
      s.x = 254208 + 1920 * (row - 127);
    s.x = s.x & 64'h7_FFFF;

    s.y = sign_extend((row < 63) ? 2 * pad : 3 * pad, 19);
    s.t = sign_extend(time_ - longint'(c.t0), 21);

    product = s.t * sign_extend(longint'(c.vdrift), 16);
    s.z = sign_extend(sign_extend(longint'(c.z0), 24) + (product >>> 12), 24);

    s.u[0] = ((s.x * sign_extend(longint'(c.scale[0]), 18)) >>> 16) + sign_extend(longint'(c.offset[0]), 20);
    s.u[1] = ((s.y * sign_extend(longint'(c.scale[1]), 18)) >>> 16) + sign_extend(longint'(c.offset[1]), 20);
    s.u[2] = ((s.t * sign_extend(longint'(c.scale[2]), 18)) >>> 16) + sign_extend(longint'(c.offset[2]), 20);

    for (int axis = 0; axis < 3; axis++) begin
      longint u = sign_extend(s.u[axis], 24);
      s.clamped[axis] = 1'b0;
      if (u < U_MIN) begin
        u = U_MIN;
        s.clamped[axis] = 1'b1;
      end
      else if (u > U_MAX) begin
        u = U_MAX;
        s.clamped[axis] = 1'b1;
      end
      s.u[axis]        = u;
      s.i0[axis]       = int'(u >> 12) - 1;
      s.fraction[axis] = u & 4095;
    end

    s.row_flag = (row > 151);
    s.tag      = cluster[63:44];
    return s;
  endfunction

  // CUBIC B-SPLINE WEIGHTS OF ONE AXIS
  // N0 falls to -1 or -2 for a few fractions near 4095, where w0 is taken as 0.
  function automatic void axis_weights(longint fraction, output longint weight [4]);
    /*verilator no_inline_task*/
    longint p1 = fraction <<< 4;
    longint p2 = (fraction * fraction) >>> 8;
    longint p3 = (fraction * fraction * fraction) >>> 20;
    longint n0 = 65536 - 3 * p1 + 3 * p2 - p3;
    longint n1 = 262144 - 6 * p2 + 3 * p3;
    longint n2 = 65536 + 3 * p1 + 3 * p2 - 3 * p3;
    weight[0] = (n0 < 0) ? 0 : (n0 * 43690) >>> 18;
    weight[1] = (n1 * 43690) >>> 18;
    weight[2] = (n2 * 43690) >>> 18;
    weight[3] = 65536 - weight[0] - weight[1] - weight[2];
  endfunction

  function automatic longint node_weight(longint wx, longint wy, longint wz);
    /*verilator no_inline_task*/
    longint wxy = (wx * wy) >>> 16;
    return (wxy * wz) >>> 16;
  endfunction

  // Three-dimensional weight of one node for a cluster, -1 when the node is outside the window
  function automatic longint weight_of_node(constants_t c, logic [63:0] cluster, int index);
    cluster_state_t s = cluster_state(c, cluster);
    int ix, iy, iz;
    longint wx [4], wy [4], wz [4];
    node_coordinates(index, ix, iy, iz);
    if (ix < s.i0[0] || ix > s.i0[0] + 3 || iy < s.i0[1] || iy > s.i0[1] + 3 ||
        iz < s.i0[2] || iz > s.i0[2] + 3)
      return -1;
    axis_weights(s.fraction[0], wx);
    axis_weights(s.fraction[1], wy);
    axis_weights(s.fraction[2], wz);
    return node_weight(wx[ix - s.i0[0]], wy[iy - s.i0[1]], wz[iz - s.i0[2]]);
  endfunction

  function automatic bit window_contains(constants_t c, logic [63:0] cluster, int index);
    cluster_state_t s = cluster_state(c, cluster);
    int ix, iy, iz;
    node_coordinates(index, ix, iy, iz);
    return ix >= s.i0[0] && ix <= s.i0[0] + 3 && iy >= s.i0[1] && iy <= s.i0[1] + 3 &&
           iz >= s.i0[2] && iz <= s.i0[2] + 3;
  endfunction

  // EXPECTED POINT
  // One node can be given another word, for a grid write whose outcome is open.
  function automatic logic [95:0] expected_point(constants_t c, logic [63:0] cluster,
                                                 int replaced_node = -1,
                                                 logic [31:0] replaced_word = 32'h0);
    cluster_state_t s = cluster_state(c, cluster);
    longint wx [4], wy [4], wz [4];
    longint sum [3];
    longint corrected [3];
    longint cosine = sign_extend(longint'(c.cosine), 18);
    longint sine   = sign_extend(longint'(c.sine), 18);
    longint global_x, global_y;
    logic [3:0] flags;

    axis_weights(s.fraction[0], wx);
    axis_weights(s.fraction[1], wy);
    axis_weights(s.fraction[2], wz);

    sum = '{0, 0, 0};
    for (int oz = 0; oz < 4; oz++)
      for (int oy = 0; oy < 4; oy++)
        for (int ox = 0; ox < 4; ox++) begin
          int index = node_index(s.i0[0] + ox, s.i0[1] + oy, s.i0[2] + oz);
          logic [31:0] word = (index == replaced_node) ? replaced_word : grid_image[index];
          longint weight = node_weight(wx[ox], wy[oy], wz[oz]);
          sum[0] += sign_extend(longint'(word[10:0]), 11) * weight;
          sum[1] += sign_extend(longint'(word[21:11]), 11) * weight;
          sum[2] += sign_extend(longint'(word[31:22]), 10) * weight;
        end

    corrected[0] = sign_extend(s.x + (sum[0] >>> 12), 24);
    corrected[1] = sign_extend(s.y + (sum[1] >>> 12), 24);
    corrected[2] = sign_extend(s.z + (sum[2] >>> 12), 24);

    global_x = sign_extend((corrected[0] * cosine - corrected[1] * sine) >>> 16, 24);
    global_y = sign_extend((corrected[0] * sine + corrected[1] * cosine) >>> 16, 24);

    flags = {s.row_flag, s.clamped[2], s.clamped[1], s.clamped[0]};
    return {flags, s.tag, corrected[2][23:0], global_y[23:0], global_x[23:0]};
  endfunction

endpackage

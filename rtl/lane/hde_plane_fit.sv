// Heading plane and tilt

module hde_plane_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [5:0]         pads_done,
  input  logic [2:0]         passes_retired,
  output logic [2:0]         heading,
  input  logic [47:0]        heading_heights,
  input  logic [23:0]        heading_row_offsets,
  input  logic [23:0]        heading_column_offsets,
  output logic [3:0]         planes_done,
  output logic               plane_write,
  output logic signed [15:0] gradient_x,
  output logic signed [15:0] gradient_y,
  output logic signed [17:0] gradient_x3,
  output logic signed [17:0] gradient_y3,
  output logic signed [23:0] plane_base,
  output logic [7:0]         tilt,
  output logic               degenerate
);

  localparam int PER_PASS = hde_pkg::HEADINGS_PER_PASS;
  localparam logic [4:0] STEP_DROP = 5'd1;
  localparam logic [4:0] STEP_SELECT = 5'd2;
  localparam logic [4:0] STEP_PRODUCT_LAST = 5'd6;
  localparam logic [4:0] STEP_DIVIDE_SETUP = 5'd7;
  localparam logic [4:0] STEP_DIVIDE_LAST = 5'd15;
  localparam logic [4:0] STEP_GRADIENT = 5'd16;
  localparam logic [4:0] STEP_TRIPLE = 5'd17;
  localparam logic [4:0] STEP_BASE_LAST = 5'd20;
  localparam logic [4:0] STEP_WRITE = 5'd21;

  logic [3:0]         heading_count;
  logic               busy;
  logic [4:0]         step;
  logic [11:0]        height [4];
  logic signed [6:0]  leg_x [4];
  logic signed [6:0]  leg_y [4];
  logic [1:0]         dropped;
  logic signed [6:0]  first_x;
  logic signed [6:0]  first_y;
  logic [11:0]        first_z;
  logic signed [6:0]  ux;
  logic signed [6:0]  uy;
  logic signed [12:0] uz;
  logic signed [12:0] vz;
  logic [8:0]         digits_a;
  logic [8:0]         digits_b;
  logic [8:0]         digits_c;
  logic [8:0]         digits_d;
  logic signed [15:0] determinant;
  logic signed [20:0] numerator_x;
  logic signed [20:0] numerator_y;
  logic [12:0]        divisor;
  logic [28:0]        division_x;
  logic [28:0]        division_y;
  logic               saturate_x;
  logic               saturate_y;
  logic               negative_x;
  logic               negative_y;

  logic               go;
  logic               ready;
  logic [3:0]         heading_pass;
  logic [6:0]         pads_needed;
  logic [1:0]         lower_of_first;
  logic [1:0]         lower_of_second;
  logic [1:0]         lowest;
  logic signed [6:0]  p1_x;
  logic signed [6:0]  p1_y;
  logic [11:0]        p1_z;
  logic signed [6:0]  p2_x;
  logic signed [6:0]  p2_y;
  logic [11:0]        p2_z;
  logic signed [6:0]  p3_x;
  logic signed [6:0]  p3_y;
  logic [11:0]        p3_z;
  logic signed [6:0]  edge_ux;
  logic signed [6:0]  edge_uy;
  logic signed [6:0]  edge_vx;
  logic signed [6:0]  edge_vy;
  logic [12:0]        determinant_size;
  logic [19:0]        numerator_x_size;
  logic [19:0]        numerator_y_size;
  logic [14:0]        quotient_x;
  logic [14:0]        quotient_y;
  logic [14:0]        gradient_larger;
  logic [14:0]        gradient_smaller;
  logic [15:0]        gradient_estimate;

  // Booth radix-4 digit size, times the operand
  function automatic logic [23:0] booth_magnitude(input logic [2:0] bits, input logic signed [15:0] operand);
    logic [23:0] single;
    single = 24'(operand);
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: return single;
      3'b011, 3'b100: return single << 1;
      default: return '0;
    endcase
  endfunction

  function automatic logic booth_negative(input logic [2:0] bits);
    return bits[2] && !(bits[1] && bits[0]);
  endfunction

  // Horner step: four times the total plus two Booth terms. Each negated term adds its carry in the two zero bits
  // below the shifted total.
  function automatic logic [23:0] booth_step(input logic [21:0] total,
                                             input logic [2:0] bits_a, input logic signed [15:0] operand_a,
                                             input logic subtract_a,
                                             input logic [2:0] bits_b, input logic signed [15:0] operand_b,
                                             input logic subtract_b);
    logic       negate_a;
    logic       negate_b;
    logic [1:0] carry;
    negate_a = booth_negative(bits_a) ^ subtract_a;
    negate_b = booth_negative(bits_b) ^ subtract_b;
    carry = {1'b0, negate_a} + {1'b0, negate_b};
    return {total, carry} + (booth_magnitude(bits_a, operand_a) ^ {24{negate_a}})
           + (booth_magnitude(bits_b, operand_b) ^ {24{negate_b}});
  endfunction

  // two restoring division steps, remainder in bits 28:16 and quotient shifting in at bit 0
  function automatic logic [28:0] divide_step(input logic [28:0] state, input logic [12:0] value);
    logic [13:0] partial;
    logic [13:0] difference;
    partial = {state[28:16], state[15]};
    difference = {1'b0, partial[12:0]} - {1'b0, value};
    if (partial[13] || !difference[13]) begin
      return {difference[12:0], state[14:0], 1'b1};
    end
    return {partial[12:0], state[14:0], 1'b0};
  endfunction

  function automatic logic [19:0] magnitude(input logic signed [20:0] value);
    return value[20] ? 20'(-value) : 20'(value);
  endfunction

  // start condition
  assign heading = heading_count[2:0];
  assign planes_done = heading_count;
  assign heading_pass = heading_count / 4'(PER_PASS);
  assign pads_needed = {1'b0, heading_count, 2'b00} + 7'd4;
  assign go = !busy && ready;

  // lowest pad, lowest leg on a tie
  assign lower_of_first = (height[1] < height[0]) ? 2'd1 : 2'd0;
  assign lower_of_second = (height[3] < height[2]) ? 2'd3 : 2'd2;
  assign lowest = (height[lower_of_second] < height[lower_of_first]) ? lower_of_second : lower_of_first;

  // the other three in leg order
  assign p1_x = (dropped == 2'd0) ? leg_x[1] : leg_x[0];
  assign p1_y = (dropped == 2'd0) ? leg_y[1] : leg_y[0];
  assign p1_z = (dropped == 2'd0) ? height[1] : height[0];
  assign p2_x = (dropped <= 2'd1) ? leg_x[2] : leg_x[1];
  assign p2_y = (dropped <= 2'd1) ? leg_y[2] : leg_y[1];
  assign p2_z = (dropped <= 2'd1) ? height[2] : height[1];
  assign p3_x = (dropped <= 2'd2) ? leg_x[3] : leg_x[2];
  assign p3_y = (dropped <= 2'd2) ? leg_y[3] : leg_y[2];
  assign p3_z = (dropped <= 2'd2) ? height[3] : height[2];

  assign edge_ux = p2_x - p1_x;
  assign edge_uy = p2_y - p1_y;
  assign edge_vx = p3_x - p1_x;
  assign edge_vy = p3_y - p1_y;

  // sizes of the products
  assign determinant_size = determinant[15] ? 13'(-determinant) : 13'(determinant);
  assign numerator_x_size = magnitude(numerator_x);
  assign numerator_y_size = magnitude(numerator_y);

  // gradient magnitudes and the tilt estimate
  assign quotient_x = saturate_x ? 15'(hde_pkg::GRADIENT_LIMIT) : division_x[14:0];
  assign quotient_y = saturate_y ? 15'(hde_pkg::GRADIENT_LIMIT) : division_y[14:0];
  assign gradient_larger = (quotient_x > quotient_y) ? quotient_x : quotient_y;
  assign gradient_smaller = (quotient_x > quotient_y) ? quotient_y : quotient_x;
  assign gradient_estimate = {1'b0, gradient_larger} + 16'(gradient_smaller >> 1);

  assign plane_write = busy && (step == STEP_WRITE);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heading_count <= '0;
      busy <= 1'b0;
      step <= '0;
      ready <= 1'b0;
    end else if (clear) begin
      heading_count <= '0;
      busy <= 1'b0;
      step <= '0;
      ready <= 1'b0;
    end else if (go) begin
      busy <= 1'b1;
      step <= STEP_DROP;
      ready <= 1'b0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == STEP_WRITE) begin
        busy <= 1'b0;
        heading_count <= heading_count + 4'd1;
      end
    end else begin
      // The start condition comes from a register, so the next heading waits one cycle after each write.
      ready <= !heading_count[3] && ({1'b0, pads_done} >= pads_needed) && (heading_pass <= ({1'b0, passes_retired} + 4'd1));
    end
  end

  // datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        height[l] <= '0;
        leg_x[l] <= '0;
        leg_y[l] <= '0;
      end
      dropped <= '0;
      first_x <= '0;
      first_y <= '0;
      first_z <= '0;
      ux <= '0;
      uy <= '0;
      uz <= '0;
      vz <= '0;
      digits_a <= '0;
      digits_b <= '0;
      digits_c <= '0;
      digits_d <= '0;
      determinant <= '0;
      numerator_x <= '0;
      numerator_y <= '0;
      divisor <= '0;
      division_x <= '0;
      division_y <= '0;
      saturate_x <= 1'b0;
      saturate_y <= 1'b0;
      negative_x <= 1'b0;
      negative_y <= 1'b0;
      gradient_x <= '0;
      gradient_y <= '0;
      gradient_x3 <= '0;
      gradient_y3 <= '0;
      plane_base <= '0;
      tilt <= '0;
      degenerate <= 1'b0;
    end else if (go) begin
      // load the heading's pads, reference point two samples into the patch
      for (int l = 0; l < 4; l++) begin
        height[l] <= heading_heights[12*l +: 12];
        leg_x[l] <= {heading_column_offsets[6*l + 5], heading_column_offsets[6*l +: 6]} + 7'sd2;
        leg_y[l] <= {heading_row_offsets[6*l + 5], heading_row_offsets[6*l +: 6]} + 7'sd2;
      end
    end else if (busy) begin
      if (step == STEP_DROP) begin
        dropped <= lowest;
      end

      // edge vectors
      if (step == STEP_SELECT) begin
        first_x <= p1_x;
        first_y <= p1_y;
        first_z <= p1_z;
        ux <= edge_ux;
        uy <= edge_uy;
        uz <= signed'({1'b0, p2_z}) - signed'({1'b0, p1_z});
        vz <= signed'({1'b0, p3_z}) - signed'({1'b0, p1_z});
        digits_a <= {edge_vy[6], edge_vy, 1'b0};
        digits_b <= {edge_vx[6], edge_vx, 1'b0};
        digits_c <= {edge_uy[6], edge_uy, 1'b0};
        digits_d <= {edge_ux[6], edge_ux, 1'b0};
        determinant <= '0;
        numerator_x <= '0;
        numerator_y <= '0;
      end

      // products, most significant digit first
      if ((step > STEP_SELECT) && (step <= STEP_PRODUCT_LAST)) begin
        determinant <= 16'(booth_step(22'(determinant), digits_a[8:6], 16'(ux), 1'b0, digits_b[8:6], 16'(uy), 1'b1));
        numerator_x <= 21'(booth_step(22'(numerator_x), digits_a[8:6], 16'(uz), 1'b0, digits_c[8:6], 16'(vz), 1'b1));
        numerator_y <= 21'(booth_step(22'(numerator_y), digits_d[8:6], 16'(vz), 1'b0, digits_b[8:6], 16'(uz), 1'b1));
      end

      // magnitudes, saturation and division setup
      if (step == STEP_DIVIDE_SETUP) begin
        divisor <= determinant_size;
        degenerate <= (determinant == 16'sd0);
        saturate_x <= (numerator_x_size >= {determinant_size, 7'd0});
        saturate_y <= (numerator_y_size >= {determinant_size, 7'd0});
        negative_x <= numerator_x[20] ^ determinant[15];
        negative_y <= numerator_y[20] ^ determinant[15];
        division_x <= {1'b0, numerator_x_size, 8'd0};
        division_y <= {1'b0, numerator_y_size, 8'd0};
      end

      if ((step > STEP_DIVIDE_SETUP) && (step <= STEP_DIVIDE_LAST)) begin
        division_x <= divide_step(divide_step(division_x, divisor), divisor);
        division_y <= divide_step(divide_step(division_y, divisor), divisor);
      end

      // signed gradients and tilt, then the base from the first point
      if (step == STEP_GRADIENT) begin
        gradient_x <= negative_x ? -signed'({1'b0, quotient_x}) : signed'({1'b0, quotient_x});
        gradient_y <= negative_y ? -signed'({1'b0, quotient_y}) : signed'({1'b0, quotient_y});
        if (degenerate || (gradient_estimate > 16'd4095)) begin
          tilt <= 8'hff;
        end else begin
          tilt <= 8'(gradient_estimate >> 4);
        end
        plane_base <= signed'({12'd0, first_z});
        digits_a <= {first_x[6], first_x, 1'b0};
        digits_b <= {first_y[6], first_y, 1'b0};
      end

      if (step == STEP_TRIPLE) begin
        gradient_x3 <= 18'(gradient_x) + (18'(gradient_x) <<< 1);
        gradient_y3 <= 18'(gradient_y) + (18'(gradient_y) <<< 1);
      end

      if ((step > STEP_GRADIENT) && (step <= STEP_BASE_LAST)) begin
        plane_base <= booth_step(22'(plane_base), digits_a[8:6], gradient_x, 1'b1, digits_b[8:6], gradient_y, 1'b1);
      end

      // multiplier digits move up two places a step
      if (((step > STEP_SELECT) && (step <= STEP_PRODUCT_LAST)) || ((step > STEP_GRADIENT) && (step <= STEP_BASE_LAST))) begin
        digits_a <= {digits_a[6:0], 2'b00};
        digits_b <= {digits_b[6:0], 2'b00};
        digits_c <= {digits_c[6:0], 2'b00};
        digits_d <= {digits_d[6:0], 2'b00};
      end
    end
  end

endmodule

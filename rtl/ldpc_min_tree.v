// Smallest and second smallest magnitude of one word, with the minimum's edge and the phi values of both, found
// separately for the lanes of the ending row (low) and those of the next row (high). We compare every pair of lanes
// at once rather than in a three-level tree, which would put three compares in series. A lane is the minimum of its
// group when it beats every other member, equal magnitudes going to the lower lane, and the second minimum when
// exactly one member beats it. A missing value reads 256, which is the minimum of an empty group and the second
// minimum of a group with one edge.
module ldpc_min_tree (
  input  wire [63:0] magnitude,
  input  wire [79:0] phi,
  input  wire [47:0] edge_index,
  input  wire [7:0]  low_member,
  input  wire [7:0]  high_member,
  output wire [8:0]  low_min,
  output wire [8:0]  low_second,
  output wire [5:0]  low_pos,
  output wire [9:0]  low_phi_min,
  output wire [9:0]  low_phi_second,
  output wire [8:0]  high_min,
  output wire [8:0]  high_second,
  output wire [5:0]  high_pos,
  output wire [9:0]  high_phi_min,
  output wire [9:0]  high_phi_second
);

  // pairwise compares, bit 8i+j set when lane i beats lane j
  reg [63:0] beats;
  integer row;
  integer column;

  always @* begin
    beats = 64'd0;
    for (row = 0; row < 8; row = row + 1) begin
      for (column = row + 1; column < 8; column = column + 1) begin
        beats[8 * row + column] = magnitude[8 * row +: 8] <= magnitude[8 * column +: 8];
        beats[8 * column + row] = !beats[8 * row + column];
      end
    end
  end

  wire [7:0] member [0:1];
  wire [8:0] group_min [0:1];
  wire [8:0] group_second [0:1];
  wire [5:0] group_pos [0:1];
  wire [9:0] group_phi_min [0:1];
  wire [9:0] group_phi_second [0:1];

  assign member[0] = low_member;
  assign member[1] = high_member;

  genvar group;
  generate
    for (group = 0; group < 2; group = group + 1) begin : groups
      reg [7:0] first;
      reg [7:0] second;
      reg [7:0] beaten_by;
      reg       any;
      reg       several;
      reg [7:0] min_value;
      reg [7:0] second_value;
      reg [5:0] pos_value;
      reg [9:0] phi_min_value;
      reg [9:0] phi_second_value;
      reg [3:0] count;
      integer lane;
      integer other;
      integer select_lane;
      integer count_lane;

      // rank of every member
      always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
          first[lane] = member[group][lane];
          any = 1'b0;
          several = 1'b0;
          for (other = 0; other < 8; other = other + 1) begin
            beaten_by[other] = 1'b0;
            if (other != lane) begin
              beaten_by[other] = member[group][other] & beats[8 * other + lane];
              first[lane] = first[lane] & !beaten_by[other];
              several = several | (any & beaten_by[other]);
              any = any | beaten_by[other];
            end
          end
          second[lane] = member[group][lane] & any & !several;
        end
      end

      // one-hot selects
      always @* begin
        min_value = 8'd0;
        second_value = 8'd0;
        pos_value = 6'd0;
        phi_min_value = 10'd0;
        phi_second_value = 10'd0;
        for (select_lane = 0; select_lane < 8; select_lane = select_lane + 1) begin
          min_value = min_value | ({8{first[select_lane]}} & magnitude[8 * select_lane +: 8]);
          second_value = second_value | ({8{second[select_lane]}} & magnitude[8 * select_lane +: 8]);
          pos_value = pos_value | ({6{first[select_lane]}} & edge_index[6 * select_lane +: 6]);
          phi_min_value = phi_min_value | ({10{first[select_lane]}} & phi[10 * select_lane +: 10]);
          phi_second_value = phi_second_value | ({10{second[select_lane]}} & phi[10 * select_lane +: 10]);
        end
      end

      // members present
      always @* begin
        count = 4'd0;
        for (count_lane = 0; count_lane < 8; count_lane = count_lane + 1) begin
          count = count + {3'd0, member[group][count_lane]};
        end
      end

      assign group_min[group] = {count == 4'd0, min_value};
      assign group_second[group] = {count < 4'd2, second_value};
      assign group_pos[group] = pos_value;
      assign group_phi_min[group] = phi_min_value;
      assign group_phi_second[group] = phi_second_value;
    end
  endgenerate

  assign low_min = group_min[0];
  assign low_second = group_second[0];
  assign low_pos = group_pos[0];
  assign low_phi_min = group_phi_min[0];
  assign low_phi_second = group_phi_second[0];
  assign high_min = group_min[1];
  assign high_second = group_second[1];
  assign high_pos = group_pos[1];
  assign high_phi_min = group_phi_min[1];
  assign high_phi_second = group_phi_second[1];

endmodule

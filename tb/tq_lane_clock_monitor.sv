// ============================================================================
// tq_lane_clock_monitor.sv    Lane clock edges seen at the multiplier tables
// ============================================================================

package tq_lane_clock_pkg;

  localparam int LANES = 4;

  int     tables_found = 0;
  int     lanes_found  = 0;
  bit     lane_found [LANES] = '{default: 1'b0};
  longint lane_edges [LANES] = '{default: 0};
  string  strays [$];

  // Lane index from an instance path, -1 where it names none
  function automatic int lane_of(string path);
    int lane;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        lane = 0;
        for (int j = i + 7; j < path.len() && path[j] != "]"; j++) begin
          if (path[j] < "0" || path[j] > "9") begin
            return -1;
          end
          lane = 10 * lane + int'(path[j] - "0");
        end
        return lane;
      end
    end
    return -1;
  endfunction

endpackage

module tq_lane_clock_monitor (
  input logic table_clk
);

  import tq_lane_clock_pkg::*;

  int lane = -1;

  initial begin
    lane = lane_of($sformatf("%m"));
    tables_found++;
    if (lane < 0 || lane >= LANES || lane_found[lane]) begin
      strays.push_back($sformatf("%m"));
      lane = -1;
    end else begin
      lane_found[lane] = 1'b1;
      lanes_found++;
    end
  end

  always @(posedge table_clk) begin
    if (lane >= 0) begin
      lane_edges[lane]++;
    end
  end

endmodule

// Each lane's multiplier table is clocked by the lane clock, in the RTL and in
// every netlist, so the monitor is bound to the table macro. The sign-off
// bench reads only the ports, so this file is compiled by the project's lane
// clock check alone.
bind fakeram_256x64 tq_lane_clock_monitor u_lane_clock (.table_clk (clk));

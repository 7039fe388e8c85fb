// ============================================================================
// sram_gate_monitor.sv    Enabled cycles and edges at SRAM clock pins
// ============================================================================

package sram_gate_pkg;

  localparam int PINS = 64;

  int      pins_found = 0;
  int      strays     = 0;
  string   pin_path             [PINS];
  string   pin_port             [PINS];
  bit      pin_gated            [PINS];
  longint  parent_edges         [PINS];
  longint  enabled_cycles       [PINS];
  longint  pin_edges            [PINS];
  longint  pin_enabled_edges    [PINS];
  longint  idle_edges           [PINS];
  longint  closed_cycles        [PINS];
  longint  extra_edges          [PINS];
  realtime first_closed         [PINS];

  function automatic int add_pin(string path, string port, bit gated);
    int index;
    if (pins_found == PINS) begin
      strays++;
      return -1;
    end
    index = pins_found;
    pins_found++;
    pin_path[index]          = path;
    pin_port[index]          = port;
    pin_gated[index]         = gated;
    parent_edges[index]      = 0;
    enabled_cycles[index]    = 0;
    pin_edges[index]         = 0;
    pin_enabled_edges[index] = 0;
    idle_edges[index]        = 0;
    closed_cycles[index]     = 0;
    extra_edges[index]       = 0;
    first_closed[index]      = 0.0;
    return index;
  endfunction

  // Enabled parent edges that did not reach the pin since the last call
  function automatic void settle(int index, realtime now);
    longint missing;
    missing = enabled_cycles[index] - pin_enabled_edges[index] - closed_cycles[index] + extra_edges[index];
    if (missing > 0) begin
      if (closed_cycles[index] == 0) begin
        first_closed[index] = now;
      end
      closed_cycles[index] += missing;
    end else if (missing < 0) begin
      extra_edges[index] -= missing;
    end
  endfunction

  // Scope above the last name of a path
  function automatic string parent_scope(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // Columns are padded here because Verilator's left-justify flag can carry
  // over to the next field of a display inside a loop.
  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string right(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {" ", padded};
    end
    return padded;
  endfunction

  function automatic string count_column(longint value, int width);
    return right($sformatf("%0d", value), width);
  endfunction

  // Lane index from a path, -1 outside the lanes
  function automatic int lane_of(string path);
    int lane;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        lane = 0;
        for (int j = i + 7; j < path.len() && path[j] != "]"; j++) begin
          lane = 10 * lane + int'(path[j] - "0");
        end
        return lane;
      end
    end
    return -1;
  endfunction

  // Path below the block top
  function automatic string block_path(string path, string top);
    return path.substr(top.len() + 1, path.len() - 1);
  endfunction

  // Path below the lane, or below the block top outside the lanes
  function automatic string lane_path(string path, string top);
    string rest;
    rest = block_path(path, top);
    for (int i = 0; i + 8 < rest.len(); i++) begin
      if (rest.substr(i, i + 7) == ".u_lane.") begin
        return rest.substr(i + 8, rest.len() - 1);
      end
    end
    return rest;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// One SRAM clock pin
// ----------------------------------------------------------------------------

// Each edge is counted in its own process, which sees the enable as it was
// before the edge, as the macro model does. The gated pin rises in the same
// time step as its parent, so the two counts are compared only at the
// parent's falling edge.
module sram_pin_monitor #(
  parameter string PORT  = "single",
  parameter bit    GATED = 1'b1
) (
  input logic parent_clk,
  input logic pin_clk,
  input logic enable
);

  import sram_gate_pkg::*;

  int index = -1;

  initial begin
    index = add_pin(parent_scope($sformatf("%m")), PORT, GATED);
  end

  always @(posedge parent_clk) begin
    if (index >= 0) begin
      parent_edges[index]++;
      if (enable) begin
        enabled_cycles[index]++;
      end
    end
  end

  always @(posedge pin_clk) begin
    if (index >= 0) begin
      pin_edges[index]++;
      if (enable) begin
        pin_enabled_edges[index]++;
      end else begin
        idle_edges[index]++;
      end
    end
  end

  always @(negedge parent_clk) begin
    if (index >= 0) begin
      settle(index, $realtime);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Table and verdict
// ----------------------------------------------------------------------------

module sram_gate_report;

  import sram_gate_pkg::*;

  string top;
  int    gated_expected = -1;
  int    free_expected  = -1;

  initial begin
    top = parent_scope($sformatf("%m"));
    void'($value$plusargs("sram_gated_pins=%d", gated_expected));
    void'($value$plusargs("sram_free_pins=%d", free_expected));
  end

`ifdef SRAM_GATE_CLOSED
  // Self-test
  // The gate's latch is forced rather than its enable, because the enable
  // net is also the macro's write enable.
  initial begin
    $display("sram gate forced closed: g_lane[1].u_lane.u_pred_hold write");
    force g_lane[1].u_lane.u_pred_hold.g_write_gate.u_gate.u_icg.enable_latch = 1'b0;
  end

`endif
  final begin
    int     order [$];
    int     gated_found;
    int     free_found;
    int     closed_pins;
    int     extra_pins;
    int     idle_pins;
    int     quiet_pins;
    longint gated_enabled;
    string  summary;
    bit     pass;

    // Sort by path and port
    for (int index = 0; index < pins_found; index++) begin
      int slot;
      settle(index, $realtime);
      slot = order.size();
      while (slot > 0 && {pin_path[order[slot - 1]], " ", pin_port[order[slot - 1]]} >
                          {pin_path[index], " ", pin_port[index]}) begin
        slot--;
      end
      order.insert(slot, index);
    end

    // Per pin
    $display("sram pin  %s  %s  %s  %s  %s  %s  %s  %s  %s", left("lane", 4), left("instance", 34), left("port", 6),
             left("gate", 7), right("parent", 12), right("enabled", 12), right("pin edges", 12),
             right("idle edges", 12), right("closed", 8));
    gated_found   = 0;
    free_found    = 0;
    closed_pins   = 0;
    extra_pins    = 0;
    idle_pins     = 0;
    quiet_pins    = 0;
    gated_enabled = 0;
    foreach (order[slot]) begin
      int    index;
      int    lane;
      string lane_text;
      string gate_text;
      index = order[slot];
      lane = lane_of(pin_path[index]);
      lane_text = "top";
      if (lane >= 0) begin
        lane_text = $sformatf("%0d", lane);
      end
      gate_text = "ungated";
      if (pin_gated[index]) begin
        gate_text = "gated";
      end
      $display("sram pin  %s  %s  %s  %s  %s  %s  %s  %s  %s", left(lane_text, 4),
               left(lane_path(pin_path[index], top), 34), left(pin_port[index], 6), left(gate_text, 7),
               count_column(parent_edges[index], 12), count_column(enabled_cycles[index], 12),
               count_column(pin_edges[index], 12), count_column(idle_edges[index], 12),
               count_column(closed_cycles[index], 8));
      if (pin_gated[index]) begin
        gated_found++;
        gated_enabled += enabled_cycles[index];
        if (enabled_cycles[index] == 0) begin
          quiet_pins++;
        end
        if (idle_edges[index] > 0) begin
          idle_pins++;
        end
      end else begin
        free_found++;
      end
      if (closed_cycles[index] > 0) begin
        closed_pins++;
      end
      if (extra_edges[index] > 0) begin
        extra_pins++;
      end
    end

    // Failures by pin
    foreach (order[slot]) begin
      int    index;
      string name;
      index = order[slot];
      name = {block_path(pin_path[index], top), " ", pin_port[index]};
      if (closed_cycles[index] > 0) begin
        $display("sram gate closed: %s, %0d enabled cycles missed, first at %0.3f ns", name,
                 closed_cycles[index], first_closed[index]);
      end
      if (extra_edges[index] > 0) begin
        $display("sram gate edge without an enabled parent cycle: %s, %0d edges", name, extra_edges[index]);
      end
      if (pin_gated[index] && enabled_cycles[index] == 0) begin
        $display("sram gate never enabled: %s", name);
      end
    end

    // Summary
    summary = $sformatf("sram gates: %0d gated pins found of %0d, %0d ungated of %0d,", gated_found,
                        gated_expected, free_found, free_expected);
    summary = {summary, $sformatf(" %0d closed on enabled cycles, %0d with unexplained edges,", closed_pins,
                                  extra_pins)};
    summary = {summary, $sformatf(" %0d opened on idle cycles, %0d never enabled", idle_pins, quiet_pins)};
    $display("%s", summary);
    pass = gated_expected > 0 && free_expected >= 0 && strays == 0;
    pass = pass && gated_found == gated_expected && free_found == free_expected;
    pass = pass && closed_pins == 0 && extra_pins == 0 && gated_enabled > 0;
    if (pass) begin
      $display("SRAM GATES PASS");
    end else begin
      $display("SRAM GATES FAIL");
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind tq_regfile_64x64 sram_pin_monitor #(
  .PORT  ("write"),
  .GATED (WRITE_GATE)
) u_sram_write (
  .parent_clk (clk),
  .pin_clk    (write_clk),
  .enable     (write_enable)
);

bind tq_regfile_64x64 sram_pin_monitor #(
  .PORT  ("read"),
  .GATED (READ_GATE)
) u_sram_read (
  .parent_clk (clk),
  .pin_clk    (read_clk),
  .enable     (read_enable)
);

bind tq_ram_256x128 sram_pin_monitor #(
  .PORT  ("single"),
  .GATED (1'b1)
) u_sram_pin (
  .parent_clk (clk),
  .pin_clk    (macro_clk),
  .enable     (chip_enable)
);

bind tq_ram_256x64 sram_pin_monitor #(
  .PORT  ("single"),
  .GATED (1'b0)
) u_sram_pin (
  .parent_clk (clk),
  .pin_clk    (clk),
  .enable     (chip_enable)
);

bind organetto_tq sram_gate_report u_sram_gate_report ();

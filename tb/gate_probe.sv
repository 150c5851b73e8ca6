// ----------------------------------------------------------------------------
// gate_probe.sv  Edge counters on every ICG cell
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package gate_probe_pkg;

  localparam int MAX_GATES = 64;

  int    gate_count = 0;
  string gate_name  [MAX_GATES];
  int    gate_edges [MAX_GATES];

  function automatic int register_gate(input string name);
    int index;
    index = gate_count;
    if (index < MAX_GATES) begin
      gate_name[index]  = name;
      gate_edges[index] = 0;
    end
    gate_count = gate_count + 1;
    return index;
  endfunction

  // Instance path without the probe, for messages and for matching units
  function automatic string gate_path(input int index);
    string name;
    name = gate_name[index];
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".")
        return name.substr(0, i - 1);
    end
    return name;
  endfunction

  function automatic logic path_has(input int index, input string part);
    string name;
    name = gate_path(index);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

module gate_probe (
  input wire gated_clock
);
  import gate_probe_pkg::*;

  int index;

  initial index = register_gate($sformatf("%m"));

  always @(posedge gated_clock) begin
    if (index < MAX_GATES)
      gate_edges[index] = gate_edges[index] + 1;
  end
endmodule

// The cell stands in both the RTL and the flattened netlists of the mutant
// runs, where the units' own clock nets are renamed, so the probe is bound to
// the cell rather than to a hierarchical net.
bind ICGx1_ASAP7_75t_R gate_probe u_gate_probe (.gated_clock (GCLK));

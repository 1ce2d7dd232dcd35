package fakeram7_activity;

  // one entry per macro of the design, in this order
  localparam int MACROS = 7;
  localparam string NAMES [MACROS] = '{"spec_lo_even", "spec_lo_odd", "spec_hi", "acc_a0", "acc_a1", "acc_b0", "acc_b1"};

  longint reads [MACROS] = '{default: 0};
  longint writes [MACROS] = '{default: 0};
  longint unknown [MACROS] = '{default: 0};
  int     instances [MACROS] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // the wrapper's instance name finds the macro in the RTL and in a flat netlist
  function automatic int macro_of(string path);
    for (int m = 0; m < MACROS; m++)
      if (contains(path, {"u_", NAMES[m]}))
        return m;
    return -1;
  endfunction

endpackage

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // accesses at the pins, counted for the testbench
  int macro_index = -1;

  initial begin
    macro_index = fakeram7_activity::macro_of($sformatf("%m"));
    if (macro_index >= 0)
      fakeram7_activity::instances[macro_index]++;
  end

  always @(posedge clk) begin
    if (macro_index >= 0) begin
      if (ce_in === 1'b1 && we_in === 1'b1)
        fakeram7_activity::writes[macro_index]++;
      else if (ce_in === 1'b1 && we_in === 1'b0)
        fakeram7_activity::reads[macro_index]++;
      else if (ce_in !== 1'b0)
        fakeram7_activity::unknown[macro_index]++;
    end
  end

endmodule

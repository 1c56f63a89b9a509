// Stuck-at pattern bench

`timescale 1ns / 1ps

module pattern_tb;

`include "pattern_sizes.svh"

  localparam int SHOWN = 10;

  logic [INPUTS-1:0]  pin_in;
  wire  [OUTPUTS-1:0] pin_out;
  logic [CELLS-1:0]   cell_load;
  // Q of every scan cell, sampled by a task when read. Continuous assigns
  // woke on every shift and slowed serial runs about tenfold.
  logic [CELLS-1:0]   cell_q;

  real period_ns;
  real strobe_ns;
  real edge_ns;

  string program_path;
  int    program_file;
  string command;
  string inputs;
  string outputs;
  string values;
  string mode;
  int    number;
  int    pattern_number;
  string pattern_mode;
  bit    in_fault;
  int    mismatches;
  int    fault_mismatches;
  int    fault_select = -1;
  int    patterns_run;
  longint vectors;

  pwe_chip dut (
`include "pattern_pins.svh"
  );

`include "pattern_cells.svh"
`include "pattern_faults.svh"

  function automatic logic expected_bit(byte value);
    return value == "H" ? 1'b1 : 1'b0;
  endfunction

  task automatic mismatch(string kind, int index, byte value, logic actual);
    if (in_fault) begin
      fault_mismatches++;
      return;
    end
    mismatches++;
    if (mismatches <= SHOWN)
      $display("MISMATCH pattern %0d %s %s %0d expected %s got %b at %0t", pattern_number, pattern_mode,
               kind, index, string'(value), actual, $realtime);
  endtask

  // drive at 0 ns, compare at the strobe, raise the pulsed inputs at the edge
  task automatic apply(string drive, string wanted, bit load);
    if (drive.len() != INPUTS || wanted.len() != OUTPUTS)
      $fatal(1, "program vector of %0d inputs and %0d outputs", drive.len(), wanted.len());
    for (int i = 0; i < INPUTS; i++)
      pin_in[i] = drive[i] == "1";
    #(strobe_ns);
    for (int i = 0; i < OUTPUTS; i++)
      if (wanted[i] != "X" && pin_out[i] !== expected_bit(wanted[i]))
        mismatch("output", i, wanted[i], pin_out[i]);
    #(edge_ns - strobe_ns);

    // The deposit holds only until the scan mux next evaluates, so it is
    // made in the time step of the edge, after every input has settled.
    if (load)
      load_cells();
    for (int i = 0; i < INPUTS; i++)
      if (drive[i] == "P")
        pin_in[i] = 1'b1;
    vectors++;
    if (load) begin
      // Once the edge has taken the deposit, every scan mux is given the
      // value of its own inputs again. A mux whose inputs then stay steady
      // would keep the deposit, and a capture with its scan enable held at 1
      // would take it in place of SCD.
      #((period_ns - edge_ns) / 2);
      settle_cells();
      #((period_ns - edge_ns) / 2);
    end else
      #(period_ns - edge_ns);
    if (load && !in_fault)
      check_load();
  endtask

  // check that every cell took its load, so that a lost deposit fails
  task automatic check_load;
    sample_cells();
    for (int i = 0; i < CELLS; i++)
      if (cell_q[i] !== cell_load[i])
        mismatch("load", i, cell_load[i] ? "H" : "L", cell_q[i]);
  endtask

  task automatic read_cells(string wanted);
    if (wanted.len() != CELLS)
      $fatal(1, "program reads %0d cells, the bench has %0d", wanted.len(), CELLS);
    sample_cells();
    for (int i = 0; i < CELLS; i++)
      if (wanted[i] != "X" && cell_q[i] !== expected_bit(wanted[i]))
        mismatch("cell", i, wanted[i], cell_q[i]);
  endtask

  task automatic take_load(string bits);
    if (bits.len() != CELLS)
      $fatal(1, "program loads %0d cells, the bench has %0d", bits.len(), CELLS);
    for (int i = 0; i < CELLS; i++)
      cell_load[i] = bits[i] == "1";
  endtask

  initial begin
    if (!$value$plusargs("program=%s", program_path) || !$value$plusargs("period_ns=%f", period_ns) ||
        !$value$plusargs("strobe_ns=%f", strobe_ns) || !$value$plusargs("edge_ns=%f", edge_ns))
      $fatal(1, "give +program, +period_ns, +strobe_ns and +edge_ns");
    program_file = $fopen(program_path, "r");
    if (program_file == 0)
      $fatal(1, "cannot open %s", program_path);

    // one program command at a time
    forever begin
      if ($fscanf(program_file, "%s", command) != 1)
        $fatal(1, "program ends without Q");
      case (command)
        "V": begin
          void'($fscanf(program_file, "%s %s", inputs, outputs));
          apply(inputs, outputs, 1'b0);
        end
        "D": begin
          void'($fscanf(program_file, "%s %s", inputs, values));
          take_load(values);
          outputs = {OUTPUTS{"X"}};
          apply(inputs, outputs, 1'b1);
        end
        "R": begin
          void'($fscanf(program_file, "%s", values));
          read_cells(values);
        end
        "B": begin
          void'($fscanf(program_file, "%d %s", pattern_number, pattern_mode));
          mismatches = 0;
        end
        "E": begin
          void'($fscanf(program_file, "%d %s", number, mode));
          if (number != pattern_number || mode != pattern_mode)
            $fatal(1, "program ends pattern %0d %s inside pattern %0d %s", number, mode, pattern_number,
                   pattern_mode);
          if (!in_fault) begin
            patterns_run++;
            if (mismatches == 0)
              $display("PATTERN %0d %s pass", pattern_number, pattern_mode);
            else
              $display("PATTERN %0d %s fail %0d", pattern_number, pattern_mode, mismatches);
          end
        end
        "F": begin
          void'($fscanf(program_file, "%d", number));
          in_fault = 1'b1;
          fault_mismatches = 0;
          force_fault(number);
        end
        "G": begin
          void'($fscanf(program_file, "%d", number));
          release_fault(number);
          in_fault = 1'b0;
          if (fault_mismatches > 0)
            $display("FAULT %0d caught %0d", number, fault_mismatches);
          else
            $display("FAULT %0d missed", number);
        end
        "A": begin
          $fatal(1, "program asks for an abort after %0d pattern runs", patterns_run);
        end
        "Q": begin
          $display("PROGRAM DONE %0d pattern runs, %0d vectors", patterns_run, vectors);
          $finish;
        end
        default: $fatal(1, "program command %s", command);
      endcase
    end
  end

endmodule

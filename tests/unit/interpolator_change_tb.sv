// Compares the interpolator with its frozen version (interpolator_frozen.sv) over every combination
// of bank 0's word, fx and the row parity (2^22 cycles); bank 1's word is a permutation of bank 0's
// and fy a function of both, so that stage 4 runs too. Prints CHANGE PASS when nothing differs.
module interpolator_change_tb;
  logic clk = 0, rst_n = 0;
  logic [21:0] i;
  logic [15:0] b0, b1; logic odd; logic [4:0] fx, fy;
  logic ov_o, ov_n; logic [2:0] t_o, t_n; logic [7:0] g_o, g_n;
  interpolator_frozen #(.TAG_W(3)) o(.clk, .rst_n, .flush(1'b0), .in_valid(1'b1), .in_tag(3'd0), .bank0_word(b0), .bank1_word(b1), .odd_row(odd), .fx, .fy, .out_valid(ov_o), .out_tag(t_o), .gray(g_o));
  interpolator #(.TAG_W(3)) n(.clk, .rst_n, .flush(1'b0), .in_valid(1'b1), .in_tag(3'd0), .bank0_word(b0), .bank1_word(b1), .odd_row(odd), .fx, .fy, .out_valid(ov_n), .out_tag(t_n), .gray(g_n));
  integer errors = 0, k;
  initial begin
    #1 rst_n = 1;
    for (k = 0; k < (1 << 22); k++) begin
      i = k;
      b0 = i[15:0]; b1 = {i[7:0], i[15:8]} ^ 16'h5a3c; fx = i[20:16]; odd = i[21]; fy = i[4:0] ^ i[20:16];
      #1 clk = 1; #1 clk = 0;
      if (o.top !== n.top || o.bottom !== n.bottom || g_o !== g_n) begin
        errors++;
        if (errors < 5) $display("mismatch %h: top %d/%d bottom %d/%d gray %d/%d", i, o.top, n.top, o.bottom, n.bottom, g_o, g_n);
      end
    end
    $display("vectors %0d mismatches %0d", k, errors);
    if (errors == 0) $display("CHANGE PASS");
    else $display("CHANGE FAIL");
    $finish;
  end
endmodule

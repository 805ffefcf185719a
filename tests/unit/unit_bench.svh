// ----------------------------------------------------------------------------
// unit_bench.svh - correction reference, verdict and watchdog
// ----------------------------------------------------------------------------

function automatic logic [15:0] corrected(logic [15:0] pixel, logic [15:0] level, logic [15:0] gain);
  longint product;
  if (pixel <= level) return 16'd0;
  product = (longint'(pixel - level) * longint'(gain)) >>> 14;
  return (product > 65535) ? 16'hFFFF : 16'(product);
endfunction

task automatic finish_bench(int unsigned errors);
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL (%0d errors)", errors);
  end
  $finish;
endtask

initial begin
  #(WATCHDOG);
  $error("watchdog");
  $finish;
end

module rfs_ref_selftest;

  initial begin
    int errors;
    errors = rfs_ref_pkg::self_test() + rfs_ref_pkg::spread_test();
    if (errors != 0) begin
      $display("BENCH FAIL reference model self-test, %0d errors", errors);
      $error("reference model self-test failed");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

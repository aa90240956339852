module rfs_ref_selftest;

  initial begin
    int errors, fold_errors;
    errors = rfs_ref_pkg::self_test() + rfs_ref_pkg::index_test(1'b0);
    // A folded L2 index must fail the spread check, or the check proves nothing
    fold_errors = rfs_ref_pkg::index_test(1'b1);
    $display("MODEL folded L2 index: %0d of 64 spread checks fail, as they must", fold_errors);
    if (fold_errors == 0) errors++;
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

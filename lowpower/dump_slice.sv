// Value change dump of the slice in the bench, for the toggle analysis of release 1.3's power table. Bound into
// the bench by lowpower/toggles.mk only; the bench and the sources are unchanged.
module dbf_slice_dump;
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $fatal(1, "dbf_slice_dump: no +dump_file=");
    end
    $dumpfile(dump_file);
    $dumpvars(0, dbf_slice_tb.dut);
  end
endmodule

bind dbf_slice_tb dbf_slice_dump u_dump ();

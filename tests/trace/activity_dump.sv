// ============================================================================
// activity_dump.sv : whole-design trace of a bench run for power
// ============================================================================

module activity_dump;

  string dump_file;

  initial begin
    if ($value$plusargs("activity=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bluebottle_mcf);
    end
  end

endmodule

bind bluebottle_mcf activity_dump u_activity_dump ();

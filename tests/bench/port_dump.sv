// Port dump of the workload run

module port_dump;

  // Dump the block's ports
  initial begin
    string path;
    if ($value$plusargs("port_dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, baroda_cei_tb.dut);
    end
  end

endmodule

bind baroda_cei_tb port_dump u_port_dump ();

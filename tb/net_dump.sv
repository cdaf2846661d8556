module net_dump;
  string file;

  initial begin
    if (!$value$plusargs("dump=%s", file))
      $fatal(1, "net_dump: no +dump=FILE given");
    $dumpfile(file);
    // the nets of the block's top level only, since the cells' own signals make the dump ten times larger
    // and add nothing that the power needs
    $dumpvars(1, astern_cms_tb.dut);
  end
endmodule

// ----------------------------------------------------------------------------
// mstg_tb_probe.svh: register-port internals watched for edge-only changes
// ----------------------------------------------------------------------------

  always @(dut.u_reg_port.acknowledge_seen)
    if (bench != null)
      bench.reg_port_changed("u_reg_port.acknowledge_seen");

  always @(dut.u_reg_port.holding)
    if (bench != null)
      bench.reg_port_changed("u_reg_port.holding");

  always @(dut.u_reg_port.request_level)
    if (bench != null)
      bench.reg_port_changed("u_reg_port.request_level");

// AXI4-Lite master tasks for the control testbenches

  // bookkeeping
  int passes = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passes++;
    else begin
      failures++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // bus tasks, inputs change on the falling edge of aclk
  int read_latency;

  // wait for the rising edge that takes an address raised at this falling edge
  time handshake_time;

  task automatic wait_read_address();
    logic seen;
    forever begin
      seen = arready;
      @(posedge aclk);
      handshake_time = $time;
      @(negedge aclk);
      if (seen)
        break;
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [1:0] expected,
                           input int address_delay = 0, input int data_delay = 0);
    int   timeout;
    int   cycle;
    logic address_taken;
    logic data_taken;
    logic address_done;
    logic data_done;
    @(negedge aclk);
    cycle = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      if (cycle == address_delay) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (cycle == data_delay) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      address_taken = awvalid & awready;
      data_taken = wvalid & wready;
      @(posedge aclk);
      @(negedge aclk);
      if (address_taken) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
      cycle++;
    end
    timeout = 0;
    while (!bvalid && timeout < 100) begin
      @(negedge aclk);
      timeout++;
    end
    check(bvalid, $sformatf("write 0x%04h got no response", address));
    repeat ($urandom_range(0, 2)) @(negedge aclk);
    bready = 1'b1;
    check(bresp == expected, $sformatf("write 0x%04h response %0d, expected %0d", address, bresp, expected));
    @(posedge aclk);
    @(negedge aclk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int timeout;
    @(negedge aclk);
    arvalid = 1'b1;
    araddr = address;
    wait_read_address();
    arvalid = 1'b0;
    timeout = 0;
    while (!rvalid && timeout < 200) begin
      @(negedge aclk);
      timeout++;
    end
    read_latency = int'(($time - handshake_time) / 1428);
    if (!rvalid) begin
      failures++;
      $display("FAIL %0t read 0x%04h got no response", $time, address);
      data = 'x;
      response = 'x;
      return;
    end
    repeat ($urandom_range(0, 2)) @(negedge aclk);
    rready = 1'b1;
    data = rdata;
    response = rresp;
    @(posedge aclk);
    @(negedge aclk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] expected_response,
                             input logic [31:0] expected_data);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === expected_response && data === expected_data,
          $sformatf("read 0x%04h gave %0d/0x%08h, expected %0d/0x%08h", address, response, data,
                    expected_response, expected_data));
  endtask


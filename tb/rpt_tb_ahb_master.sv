`timescale 1ns / 1ps

module rpt_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        armed,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  import rpt_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef struct {
    logic [1:0] trans;
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
    logic sel;
    logic ready;
  } ahb_op_t;

  ahb_op_t queue[$];
  logic [31:0] results[$];
  realtime result_times[$];     // hclk edge that registered each read
  int transfers = 0;
  realtime last_rise = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1;
  end

  function automatic void add(logic [1:0] trans, logic write, logic [7:0] addr, logic [31:0] data,
                              logic sel = 1, logic ready = 1);
    ahb_op_t op;
    op.trans = trans;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.sel = sel;
    op.ready = ready;
    queue.push_back(op);
  endfunction

  function automatic bit takes(ahb_op_t op);
    return op.sel && op.ready && (op.trans == TRANS_NONSEQ || op.trans == TRANS_SEQ);
  endfunction

  // Runs the queued transfers back to back, then one idle cycle for the last data phase.
  task automatic run();
    ahb_op_t previous;
    ahb_op_t op;
    bit have_previous;
    have_previous = 0;
    results.delete();
    result_times.delete();
    while (queue.size() > 0 || have_previous) begin
      @(negedge hclk);
      if (have_previous && takes(previous)) begin
        if (previous.write) begin
          hwdata <= previous.data;
        end else begin
          if ($isunknown(hrdata)) begin
            fail($sformatf("hrdata unknown reading 0x%02h", previous.addr));
          end
          results.push_back(hrdata);
          result_times.push_back(last_rise);
        end
        transfers++;
      end
      if (queue.size() > 0) begin
        op = queue.pop_front();
        hsel <= op.sel;
        haddr <= op.addr;
        htrans <= op.trans;
        hwrite <= op.write;
        hsize <= 3'd2;
        hready <= op.ready;
        previous = op;
        have_previous = 1;
      end else begin
        hsel <= 0;
        htrans <= TRANS_IDLE;
        hwrite <= 0;
        hready <= 1;
        have_previous = 0;
      end
    end
  endtask

  task automatic write(logic [7:0] addr, logic [31:0] data);
    add(TRANS_NONSEQ, 1, addr, data);
    run();
  endtask

  task automatic read(logic [7:0] addr, output logic [31:0] data);
    add(TRANS_NONSEQ, 0, addr, 32'h0);
    run();
    data = results[0];
  endtask

  always @(posedge hclk) begin
    last_rise = $realtime;
  end

  // PROTOCOL CHECKS
  always @(negedge hclk) begin
    if (armed && hresetn) begin
      if (hreadyout !== 1'b1) begin
        fail("hreadyout is not 1");
      end
      if (hresp !== 1'b0) begin
        fail("hresp is not OKAY");
      end
    end
  end

endmodule

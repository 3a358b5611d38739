// ----------------------------------------------------------------------------
// mstg_fail_fifo.sv: four-record fail FIFO of one site
// ----------------------------------------------------------------------------

module mstg_fail_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [35:0] push_data,
  input  logic        pop,
  output logic [35:0] head,
  output logic        empty,
  output logic        full
);

  logic [3:0][35:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  assign head  = entry[read_pointer];
  assign empty = count == 3'd0;
  assign full  = count == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry         <= '0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        entry[write_pointer] <= push_data;
        write_pointer        <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule

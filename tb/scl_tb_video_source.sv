// Video source and receiver: plays vid.hex and writes its active lines into the field store
module scl_tb_video_source (
  input  logic        vid_clk,
  input  logic        start,
  output logic [19:0] vid_data,
  output int          index,
  output logic        done
);

  import scl_tb_pkg::*;

  int rx_next;

  initial begin
    vid_data = BLANKING;
    index    = -1;
    done     = 1'b0;
    rx_next  = 0;
  end

  // Pixel pair w of a line is written once its second sample has been played
  function automatic void receive(int position);
    int offset;
    while (rx_next < rx_lines.size() && position >= rx_lines[rx_next].start + ACTIVE_SAMPLES) rx_next++;
    if (rx_next >= rx_lines.size()) return;
    offset = position - rx_lines[rx_next].start;
    if (offset > 0 && offset[0]) begin
      logic [19:0] first;
      logic [19:0] second;
      logic [31:0] address;
      first   = video[position-1];
      second  = video[position];
      address = rx_lines[rx_next].address + 32'(8 * (offset >> 1));
      store[address >> 3] = {24'd0, second[9:0], second[19:10], first[9:0], first[19:10]};
    end
  endfunction

  always @(posedge vid_clk) begin
    if (start) begin
      if (index + 1 < video.size()) begin
        vid_data <= video[index+1];
        receive(index + 1);
      end else begin
        vid_data <= BLANKING;
        done     <= 1'b1;
      end
      index <= index + 1;
    end
  end

endmodule

`timescale 1ns/1ps

module ring_node_model (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [31:0] ctrl,
  output logic [31:0] scratch,
  output int          writes
);

  logic        armed;     // an idle cycle has been seen since reset
  int          index;     // byte of the current frame
  logic        taken;
  logic        write;
  logic [5:0]  address;
  logic [31:0] value;

  function automatic logic [31:0] read_register(input logic [5:0] select);
    case (select)
      6'h00:   return 32'h48444543;
      6'h01:   return ctrl;
      6'h08:   return scratch;
      default: return 32'h0;
    endcase
  endfunction

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 8'h00;
      index <= 0;
      taken <= 1'b0;
      write <= 1'b0;
      address <= 6'h00;
      value <= 32'h0;
      ctrl <= 32'h1;
      scratch <= 32'h0;
      writes <= 0;
    end else if (!armed) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
      if (in_valid !== 1'b1)
        armed <= 1'b1;
    end else if (in_valid === 1'b1) begin
      out_valid <= 1'b1;
      out_data <= in_data;
      if (index < 255)
        index <= index + 1;

      // HOP and DONE
      if (index == 0) begin
        taken <= 1'b0;
        if (!in_data[7]) begin
          if (in_data[6:0] != 7'd0) begin
            out_data <= in_data - 8'd1;
          end else begin
            out_data <= 8'h80;
            taken <= 1'b1;
          end
        end
      end

      // command and register snapshot
      if (index == 1) begin
        write <= in_data[7];
        address <= in_data[5:0];
        value <= read_register(in_data[5:0]);
      end

      // data bytes
      if (index >= 2 && index <= 5 && taken) begin
        if (write) begin
          value <= {value[23:0], in_data};
        end else begin
          out_data <= value[31:24];
          value <= {value[23:0], 8'h00};
        end
      end
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
      if (taken && write && index == 6) begin
        if (address == 6'h01)
          ctrl <= {31'h0, value[0]};
        if (address == 6'h08)
          scratch <= value;
        writes <= writes + 1;
      end
      index <= 0;
      taken <= 1'b0;
    end
  end

endmodule

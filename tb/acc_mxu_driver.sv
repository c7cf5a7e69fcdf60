// Matrix-unit side: offers the rows queued in acc_env on the mxu_row_ port
module acc_mxu_driver (
  input  logic          clk,
  output logic          valid,
  output logic [6:0]    address,
  output logic          first,
  output logic          last,
  output logic [2047:0] data,
  input  logic          ready
);
  import acc_model_pkg::*;

  offer_t current;
  real drive_delay = 0.25;

  initial begin
    valid = 0;
    address = 0;
    first = 0;
    last = 0;
    data = 0;
  end

  always @(posedge clk) begin
    if (env != null) begin
      if (env.row_busy) begin
        if (current.bubble) env.row_busy = 0;
        else if (valid && ready) begin
          env.row_busy = 0;
          env.rows_taken++;
        end
      end
      if (!env.row_busy && env.rows.size() > 0) begin
        current = env.rows.pop_front();
        env.row_busy = 1;
      end
    end
    #(drive_delay);
    if (env != null && env.row_busy && !current.bubble) begin
      valid <= 1;
      address <= current.address;
      first <= current.first;
      last <= current.last;
      data <= current.data;
    end else begin
      // Junk on an idle port must be ignored
      valid <= 0;
      address <= 7'($urandom);
      first <= 1'($urandom);
      last <= 1'($urandom);
      data <= {64{$urandom}};
    end
  end
endmodule

// Fabric side: drives fab_ready in the pattern acc_env asks for
module acc_fab_sink (
  input  logic clk,
  output logic ready
);
  import acc_model_pkg::*;

  int count = 0;
  real drive_delay = 0.3;

  initial ready = 1;

  always @(posedge clk) begin
    #(drive_delay);
    count++;
    if (env == null) ready <= 1;
    else
      case (env.sink_mode)
        SINK_ALWAYS: ready <= 1;
        SINK_RANDOM: ready <= ($urandom_range(99) < env.sink_percent);
        SINK_HOLD: ready <= 0;
        default: begin
          ready <= (count >= env.sink_gap);
          if (count >= env.sink_gap) count = 0;
        end
      endcase
  end
endmodule

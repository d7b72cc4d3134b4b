// The library clock gate as an empty box: the ring pointers run on the free clock, so the proof does not
// need the gate's function.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

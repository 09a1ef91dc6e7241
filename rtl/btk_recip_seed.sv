// ---------------------------------------------------------------------------
// btk_recip_seed.sv: reciprocal seed table for the gain divide
// ---------------------------------------------------------------------------

module btk_recip_seed (
  input  logic [5:0]  index,
  output logic [16:0] seed
);

  // Entry i is floor(2^32 / (2^16 + 1024 i + 512)), the reciprocal of the
  // middle of its interval of normalized divisors.
  always_comb begin
    case (index)
      6'd0  : seed = 17'd65027;
      6'd1  : seed = 17'd64035;
      6'd2  : seed = 17'd63072;
      6'd3  : seed = 17'd62137;
      6'd4  : seed = 17'd61230;
      6'd5  : seed = 17'd60349;
      6'd6  : seed = 17'd59493;
      6'd7  : seed = 17'd58661;
      6'd8  : seed = 17'd57852;
      6'd9  : seed = 17'd57065;
      6'd10 : seed = 17'd56299;
      6'd11 : seed = 17'd55553;
      6'd12 : seed = 17'd54827;
      6'd13 : seed = 17'd54120;
      6'd14 : seed = 17'd53430;
      6'd15 : seed = 17'd52758;
      6'd16 : seed = 17'd52103;
      6'd17 : seed = 17'd51463;
      6'd18 : seed = 17'd50840;
      6'd19 : seed = 17'd50231;
      6'd20 : seed = 17'd49636;
      6'd21 : seed = 17'd49056;
      6'd22 : seed = 17'd48489;
      6'd23 : seed = 17'd47934;
      6'd24 : seed = 17'd47393;
      6'd25 : seed = 17'd46863;
      6'd26 : seed = 17'd46345;
      6'd27 : seed = 17'd45839;
      6'd28 : seed = 17'd45343;
      6'd29 : seed = 17'd44858;
      6'd30 : seed = 17'd44384;
      6'd31 : seed = 17'd43919;
      6'd32 : seed = 17'd43464;
      6'd33 : seed = 17'd43018;
      6'd34 : seed = 17'd42581;
      6'd35 : seed = 17'd42153;
      6'd36 : seed = 17'd41734;
      6'd37 : seed = 17'd41323;
      6'd38 : seed = 17'd40920;
      6'd39 : seed = 17'd40524;
      6'd40 : seed = 17'd40136;
      6'd41 : seed = 17'd39756;
      6'd42 : seed = 17'd39383;
      6'd43 : seed = 17'd39016;
      6'd44 : seed = 17'd38657;
      6'd45 : seed = 17'd38304;
      6'd46 : seed = 17'd37957;
      6'd47 : seed = 17'd37617;
      6'd48 : seed = 17'd37282;
      6'd49 : seed = 17'd36954;
      6'd50 : seed = 17'd36631;
      6'd51 : seed = 17'd36314;
      6'd52 : seed = 17'd36002;
      6'd53 : seed = 17'd35696;
      6'd54 : seed = 17'd35394;
      6'd55 : seed = 17'd35098;
      6'd56 : seed = 17'd34807;
      6'd57 : seed = 17'd34521;
      6'd58 : seed = 17'd34239;
      6'd59 : seed = 17'd33961;
      6'd60 : seed = 17'd33689;
      6'd61 : seed = 17'd33420;
      6'd62 : seed = 17'd33156;
      6'd63 : seed = 17'd32896;
    endcase
  end

endmodule

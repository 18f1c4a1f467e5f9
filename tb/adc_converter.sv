module adc_converter (
  input  logic adc_sck,
  input  logic adc_cnv,
  input  logic adc_cs_n,
  input  logic rst_n,
  output logic adc_sdo
);

  // value converted at the next rise of adc_cnv
  logic [15:0] input_code;
  logic [15:0] held;
  logic [15:0] shift;
  logic [15:0] history [4096];
  int          conversions;
  int          protocol_errors;
  int          sck_since_convert;
  int          sck_in_select;
  int          cnv_high_periods;
  bit          converting;
  real         last_conversion_ns;
  real         conversion_interval_ns;

  event converted;

  initial begin
    input_code = 16'h0000;
    held = 16'h0000;
    shift = 16'h0000;
    conversions = 0;
    protocol_errors = 0;
    sck_since_convert = 0;
    sck_in_select = 0;
    cnv_high_periods = 0;
    converting = 0;
    last_conversion_ns = 0.0;
    conversion_interval_ns = 0.0;
    adc_sdo = 1'b0;
  end

  // conversion start
  // A rise at time zero is the port flop's random power-up value arriving, which starts no
  // conversion. The other protocol checks below leave out the same first nanosecond.
  always @(posedge adc_cnv) begin
    if ($realtime > 1.0) begin
      held = input_code;
      history[conversions % 4096] = input_code;
      conversions = conversions + 1;
      conversion_interval_ns = $realtime - last_conversion_ns;
      last_conversion_ns = $realtime;
      sck_since_convert = 0;
      converting = 1;
      if (adc_cs_n !== 1'b1) begin
        protocol_errors = protocol_errors + 1;
        $display("NOTE adc: conversion started while adc_cs_n is low");
      end
      -> converted;
    end
  end

  // the msb leaves when adc_cs_n falls, the next bit a little after each rising sck edge
  always @(negedge adc_cs_n) begin
    if (!converting && rst_n === 1'b1 && $realtime > 1.0) begin
      protocol_errors = protocol_errors + 1;
      $display("NOTE adc: adc_cs_n fell at %0.1f ns with no conversion started", $realtime);
    end
    if (converting && sck_since_convert < 14) begin
      protocol_errors = protocol_errors + 1;
      $display("NOTE adc: read after %0d periods of conversion", sck_since_convert);
    end
    shift = held;
    adc_sdo = shift[15];
    sck_in_select = 0;
  end

  always @(posedge adc_sck) begin
    sck_since_convert = sck_since_convert + 1;
    if (adc_cnv === 1'b1) begin
      cnv_high_periods = cnv_high_periods + 1;
      if (cnv_high_periods > 1) begin
        protocol_errors = protocol_errors + 1;
        $display("NOTE adc: adc_cnv high for more than one period");
      end
    end
    else begin
      cnv_high_periods = 0;
    end
    if (adc_cs_n === 1'b0) begin
      sck_in_select = sck_in_select + 1;
      #(8.0);
      if (adc_cs_n === 1'b0) begin
        shift = {shift[14:0], 1'b0};
        adc_sdo = shift[15];
      end
    end
  end

  always @(posedge adc_cs_n) begin
    if (sck_in_select != 16 && rst_n === 1'b1 && $realtime > 1.0) begin
      protocol_errors = protocol_errors + 1;
      $display("NOTE adc: %0d clock edges while selected at %0.1f ns, 16 expected", sck_in_select, $realtime);
    end
    converting = 0;
    #(8.0);
    adc_sdo = 1'b0;
  end

  function automatic void clear_counts();
    protocol_errors = 0;
  endfunction

endmodule

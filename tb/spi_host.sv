module spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real half_period_ns;
  real cs_setup_ns;
  real cs_hold_ns;
  real cs_idle_ns;
  bit  busy;

  // bench time of the rising edge that completes the access bit of the last frame
  real access_time_ns;
  int  access_bit;

  initial begin
    half_period_ns = 25.0;
    access_time_ns = 0.0;
    access_bit = 0;
    cs_setup_ns = 25.0;
    cs_hold_ns = 25.0;
    cs_idle_ns = 50.0;
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    busy = 0;
  end

  // one frame in mode 0, bits sent msb first from out_bits[count-1]
  // in_bits[count-1-i] is miso sampled at the rising edge of bit i
  // stop_after < count cuts the frame short; hold_ns < 0 keeps the default deselect time
  task automatic frame(input logic [255:0] out_bits, input int count, output logic [255:0] in_bits,
                       input int stop_after = -1, input real hold_ns = -1.0);
    int last;
    while (busy) #(1.0);
    busy = 1;
    in_bits = '0;
    last = (stop_after >= 0 && stop_after < count) ? stop_after : count;
    spi_cs_n = 0;
    spi_mosi = out_bits[count - 1];
    #(cs_setup_ns);
    for (int i = 0; i < last; i++) begin
      spi_mosi = out_bits[count - 1 - i];
      #(half_period_ns);
      spi_sck = 1;
      in_bits[count - 1 - i] = spi_miso;
      if (i + 1 == access_bit) begin
        access_time_ns = $realtime;
      end
      if (i != last - 1) begin
        #(half_period_ns);
        spi_sck = 0;
      end
    end

    // early deselect: spi_cs_n rises hold_ns after the last rising edge
    if (hold_ns >= 0.0) begin
      #(hold_ns);
      spi_cs_n = 1;
      #(half_period_ns);
      spi_sck = 0;
    end
    else begin
      #(half_period_ns);
      spi_sck = 0;
      #(cs_hold_ns);
      spi_cs_n = 1;
    end
    spi_mosi = 0;
    #(cs_idle_ns);
    busy = 0;
  endtask

  // spi_sck edges with spi_cs_n high, as a frame to another device on the bus gives
  task automatic clock_deselected(input int edges);
    while (busy) #(1.0);
    busy = 1;
    for (int i = 0; i < edges; i++) begin
      #(half_period_ns);
      spi_sck = 1;
      #(half_period_ns);
      spi_sck = 0;
    end
    #(cs_idle_ns);
    busy = 0;
  endtask

  // word frames: command, 16-bit address, a dummy byte on reads, 64 data bits
  task automatic write_word(input logic [15:0] address, input logic [63:0] data, input real hold_ns = -1.0);
    logic [255:0] returned;
    access_bit = 88;
    frame({168'h0, 8'h02, address, data}, 88, returned, -1, hold_ns);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] data);
    logic [255:0] returned;
    access_bit = 24;
    frame({160'h0, 8'h03, address, 8'h00, 64'h0}, 96, returned);
    data = returned[63:0];
  endtask

endmodule

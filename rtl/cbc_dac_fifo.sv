module cbc_dac_fifo (
    input  logic         write_clock,
    input  logic         write_reset_n,
    input  logic         fifo_write,
    input  logic [1:0]   fifo_index,
    input  logic [127:0] fifo_data,
    input  logic [3:0]   dac_command,
    output logic         overflow,
    output logic         dac_ready,

    input  logic         read_clock,
    input  logic         read_reset_n,
    input  logic         entry_pop,
    output logic         entry_valid,
    output logic [1:0]   entry_index,
    output logic [3:0]   entry_command,
    output logic [127:0] entry_data
);

    logic [127:0] storage_data [4];
    logic [1:0]   storage_index [4];
    logic [3:0]   storage_command [4];

    logic [2:0]   write_pointer;
    logic [2:0]   write_gray;
    logic [2:0]   read_gray_sync;
    logic         read_ready_sync;
    logic         accepting;
    logic [1:0]   next_index;
    logic         empty_seen;
    logic         store;
    logic         set_fits;

    logic [2:0]   read_pointer;
    logic [2:0]   read_gray;
    logic [2:0]   write_gray_sync;
    logic         read_ready;

    // write side: a set is taken whole at index 0 only if the fifo is empty
    cbc_sync #(.WIDTH(3)) u_read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_sync)
    );

    cbc_sync u_ready_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_ready),
        .data_out (read_ready_sync)
    );

    assign empty_seen = write_gray == read_gray_sync;
    assign set_fits = read_ready_sync && empty_seen;
    assign store = fifo_write && read_ready_sync
                   && (fifo_index == 2'd0 ? set_fits : accepting && fifo_index == next_index);

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            accepting <= 1'b0;
            next_index <= 2'd0;
            overflow <= 1'b0;
            dac_ready <= 1'b0;
        end else begin
            dac_ready <= read_ready_sync;
            overflow <= fifo_write && fifo_index == 2'd0 && read_ready_sync && !empty_seen;
            if (fifo_write) begin
                if (store && fifo_index != 2'd3) begin
                    accepting <= 1'b1;
                    next_index <= fifo_index + 2'd1;
                end else begin
                    accepting <= 1'b0;
                    next_index <= 2'd0;
                end
            end
        end
    end

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (store) begin
            write_pointer <= write_pointer + 3'd1;
            write_gray <= (write_pointer + 3'd1) ^ ((write_pointer + 3'd1) >> 1);
        end
    end

    // entry storage, written only in the write domain
    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            for (int i = 0; i < 4; i++) begin
                storage_data[i] <= 128'd0;
                storage_index[i] <= 2'd0;
                storage_command[i] <= 4'd0;
            end
        end else if (store) begin
            storage_data[write_pointer[1:0]] <= fifo_data;
            storage_index[write_pointer[1:0]] <= fifo_index;
            storage_command[write_pointer[1:0]] <= dac_command;
        end
    end

    // read side
    cbc_sync #(.WIDTH(3)) u_write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_sync)
    );

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_ready <= 1'b0;
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else begin
            read_ready <= 1'b1;
            if (entry_pop && entry_valid) begin
                read_pointer <= read_pointer + 3'd1;
                read_gray <= (read_pointer + 3'd1) ^ ((read_pointer + 3'd1) >> 1);
            end
        end
    end

    // entry contents are stable while the synchronized pointer shows them
    assign entry_valid = read_ready && read_gray != write_gray_sync;
    assign entry_data = storage_data[read_pointer[1:0]];
    assign entry_index = storage_index[read_pointer[1:0]];
    assign entry_command = storage_command[read_pointer[1:0]];

endmodule

// Credit gate and flow control
module dll_credit
  import dll_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  link_state,

  // gate
  input  logic [1:0]  gate_req_valid,
  input  logic [3:0]  gate_req_class,
  input  logic [9:0]  gate_req_data,
  input  logic [17:0] gate_req_bytes,
  output logic [1:0]  gate_grant,
  input  logic [14:0] replay_free_next,
  input  logic [11:0] replay_acked_next,
  input  logic        replay_active,
  output logic [11:0] granted_seq,

  // partner's flow control
  input  logic [2:0]  fc_rx_valid,
  input  logic [5:0]  fc_rx_type,
  input  logic [23:0] fc_rx_hdr,
  input  logic [35:0] fc_rx_data,

  // own receive buffers
  input  logic [23:0] rx_hdr_freed,
  input  logic [35:0] rx_data_freed,
  input  logic        cfg_credit_return,
  input  logic        cfg_credit_data,

  // flow control DLLP requests
  output logic        fc_request,
  output logic [1:0]  fc_type,
  output logic [1:0]  fc_class,
  output logic [7:0]  fc_hdr,
  output logic [11:0] fc_data,
  input  logic        fc_taken,
  output logic        fc_init_done
);

  function automatic logic [11:0] advertised_data(input int index);
    case (index)
      0: return 12'(P_DATA_CREDITS);
      1: return 12'(NP_DATA_CREDITS);
      default: return 12'(CPL_DATA_CREDITS);
    endcase
  endfunction

  logic inactive;

  assign inactive = link_state == LINK_INACTIVE;

  // partner's limits and the deltas they bring
  logic [7:0] limit_hdr [3];
  logic [11:0] limit_data [3];
  logic [2:0] limit_known;
  logic [2:0] infinite_hdr;
  logic [2:0] infinite_data;
  logic [7:0] delta_hdr [3];
  logic [11:0] delta_data [3];
  logic init2_seen;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      logic [1:0] kind;
      logic [7:0] new_hdr;
      logic [11:0] new_data;
      kind = fc_rx_type[2*index +: 2];
      new_hdr = fc_rx_hdr[8*index +: 8];
      new_data = fc_rx_data[12*index +: 12];
      if (rst || inactive) begin
        limit_hdr[index] <= '0;
        limit_data[index] <= '0;
        limit_known[index] <= 1'b0;
        infinite_hdr[index] <= 1'b0;
        infinite_data[index] <= 1'b0;
        delta_hdr[index] <= '0;
        delta_data[index] <= '0;
      end else if (fc_rx_valid[index] && kind != FC_UPDATE && !limit_known[index]
                   && link_state == LINK_INIT) begin
        limit_hdr[index] <= new_hdr;
        limit_data[index] <= new_data;
        limit_known[index] <= 1'b1;
        infinite_hdr[index] <= new_hdr == 8'd0;
        infinite_data[index] <= new_data == 12'd0;
        delta_hdr[index] <= new_hdr;
        delta_data[index] <= new_data;
      end else if (fc_rx_valid[index] && kind == FC_UPDATE && limit_known[index]) begin
        if (!infinite_hdr[index]) begin
          limit_hdr[index] <= new_hdr;
          delta_hdr[index] <= new_hdr - limit_hdr[index];
        end else begin
          delta_hdr[index] <= '0;
        end
        if (!infinite_data[index]) begin
          limit_data[index] <= new_data;
          delta_data[index] <= new_data - limit_data[index];
        end else begin
          delta_data[index] <= '0;
        end
      end else begin
        delta_hdr[index] <= '0;
        delta_data[index] <= '0;
      end
    end
  end

  // the partner's InitFC2 or UpdateFC ends FC_INIT2
  always_ff @(posedge clk) begin
    if (rst || inactive) begin
      init2_seen <= 1'b0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (fc_rx_valid[index] && fc_rx_type[2*index +: 2] != FC_INIT1 && link_state == LINK_INIT) begin
          init2_seen <= 1'b1;
        end
      end
    end
  end

  // gate state
  logic [7:0] avail_hdr [3];
  logic [11:0] avail_data [3];
  logic [14:0] grant_ptr;
  logic [11:0] next_seq;

  logic [1:0] class0;
  logic [1:0] class1;
  logic [4:0] data0;
  logic [4:0] data1;
  logic [8:0] bytes0;
  logic [8:0] bytes1;

  assign class0 = gate_req_class[1:0];
  assign class1 = gate_req_class[3:2];
  assign data0 = gate_req_data[4:0];
  assign data1 = gate_req_data[9:5];
  assign bytes0 = gate_req_bytes[8:0];
  assign bytes1 = gate_req_bytes[17:9];

  // Everything the gate needs from its own state is prepared a cycle ahead, for
  // each grant outcome, so that only compares against the request remain in the
  // grant path. A compliant partner never leaves more than 128 headers or 2048
  // data credits available and a request needs fewer than 64 data credits, so
  // the rooms are clipped to small widths.
  logic [2:0] hdr_one;
  logic [2:0] hdr_two;
  logic [5:0] data_room [3];
  logic [6:0] space_room;
  logic count_one;
  logic count_two;

  // decode the classes
  logic [2:0] select0;
  logic [2:0] select1;
  logic same_class;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      select0[index] = class0 == index[1:0];
      select1[index] = class1 == index[1:0];
    end
  end

  assign same_class = class0 == class1;

  // compare every class in parallel
  logic [2:0] fit_first;
  logic [2:0] fit_alone;
  logic [2:0] fit_both;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      fit_first[index] = hdr_one[index] && data_room[index] >= 6'(data0);
      fit_alone[index] = hdr_one[index] && data_room[index] >= 6'(data1);
      fit_both[index] = hdr_two[index] && 7'(data_room[index]) >= 7'(data0) + 7'(data1);
    end
  end

  // replay space
  logic space_first;
  logic space_both;

  // Replay bytes are whole 8-byte words, so the space is compared in words.
  assign space_first = space_room >= 7'(bytes0[8:3]);
  assign space_both = space_room >= 7'(bytes0[8:3]) + 7'(bytes1[8:3]);

  // decide
  logic open;
  logic credit_first;
  logic credit_second;

  assign open = link_state == LINK_ACTIVE && !replay_active;
  assign credit_first = |(select0 & fit_first);
  assign credit_second = same_class ? |(select1 & fit_both) : |(select1 & fit_alone);

  assign gate_grant[0] = open && gate_req_valid[0] && credit_first && space_first && count_one;
  assign gate_grant[1] = open && gate_req_valid[0] && credit_first && space_first && count_one
                         && gate_req_valid[1] && credit_second && space_both && count_two;

  // Counters are updated from candidates for every outcome, built beside the
  // grant, so the grant only drives the final selects.
  logic [2:0] take_first;
  logic [2:0] take_second;

  assign take_first = gate_grant[0] ? select0 : 3'b000;
  assign take_second = gate_grant[1] ? select1 : 3'b000;

  // pointer and sequence candidates
  logic [14:0] ptr_one;
  logic [14:0] ptr_two;

  assign ptr_one = grant_ptr + 15'(bytes0);
  assign ptr_two = grant_ptr + 15'(bytes0) + 15'(bytes1);

  always_ff @(posedge clk) begin
    if (rst || inactive) begin
      grant_ptr <= '0;
      next_seq <= '0;
      granted_seq <= 12'hFFF;
    end else if (gate_grant[1]) begin
      grant_ptr <= ptr_two;
      next_seq <= next_seq + 12'd2;
      granted_seq <= next_seq + 12'd1;
    end else if (gate_grant[0]) begin
      grant_ptr <= ptr_one;
      next_seq <= next_seq + 12'd1;
      granted_seq <= next_seq;
    end
  end

  // replay space for the next cycle, used bytes never above 16384
  logic [14:0] space_base;
  logic [14:0] space_next [3];
  logic [6:0] room_next [3];

  assign space_base = {~replay_free_next[14], replay_free_next[13:0]};
  assign space_next[0] = space_base - grant_ptr;
  assign space_next[1] = space_base - ptr_one;
  assign space_next[2] = space_base - ptr_two;

  always_comb begin
    for (int outcome = 0; outcome < 3; outcome++) begin
      room_next[outcome] = space_next[outcome][14:3] >= 12'd127 ? 7'd127 : space_next[outcome][9:3];
    end
  end

  // outstanding TLPs for the next cycle, never above 256
  logic [11:0] room_seq [3];
  logic [2:0] count_one_next;
  logic [2:0] count_two_next;

  always_comb begin
    for (int outcome = 0; outcome < 3; outcome++) begin
      room_seq[outcome] = replay_acked_next + 12'd256 - next_seq - 12'(outcome);
      count_one_next[outcome] = room_seq[outcome] < 12'd2048;
      count_two_next[outcome] = room_seq[outcome] - 12'd1 < 12'd2048;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || inactive) begin
      space_room <= 7'd127;
      count_one <= 1'b1;
      count_two <= 1'b1;
    end else if (gate_grant[1]) begin
      space_room <= room_next[2];
      count_one <= count_one_next[2];
      count_two <= count_two_next[2];
    end else if (gate_grant[0]) begin
      space_room <= room_next[1];
      count_one <= count_one_next[1];
      count_two <= count_two_next[1];
    end else begin
      space_room <= room_next[0];
      count_one <= count_one_next[0];
      count_two <= count_two_next[0];
    end
  end

  // credit candidates per class: none, request 0, request 1 or both taken
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      logic [7:0] hdr_base;
      logic [11:0] data_base;
      logic [7:0] hdr_next [3];
      logic [2:0] one_next;
      logic [2:0] two_next;
      logic [11:0] data_next [4];
      logic [5:0] room [4];
      logic [1:0] hdr_pick;
      logic [1:0] data_pick;
      hdr_base = avail_hdr[index] + delta_hdr[index];
      data_base = avail_data[index] + delta_data[index];
      for (int taken = 0; taken < 3; taken++) begin
        hdr_next[taken] = hdr_base - 8'(taken);
        one_next[taken] = infinite_hdr[index] || hdr_next[taken] != 8'd0;
        two_next[taken] = infinite_hdr[index] || hdr_next[taken][7:1] != 7'd0;
      end
      data_next[0] = data_base;
      data_next[1] = data_base - 12'(data0);
      data_next[2] = data_base - 12'(data1);
      data_next[3] = data_base - 12'(data0) - 12'(data1);
      for (int outcome = 0; outcome < 4; outcome++) begin
        room[outcome] = infinite_data[index] || data_next[outcome][11:6] != 6'd0 ? 6'd63 : data_next[outcome][5:0];
      end
      data_pick = {take_second[index], take_first[index]};
      hdr_pick = 2'(take_first[index]) + 2'(take_second[index]);
      if (rst || inactive) begin
        avail_hdr[index] <= '0;
        avail_data[index] <= '0;
        hdr_one[index] <= 1'b0;
        hdr_two[index] <= 1'b0;
        data_room[index] <= '0;
      end else begin
        avail_hdr[index] <= hdr_next[hdr_pick];
        avail_data[index] <= data_next[data_pick];
        hdr_one[index] <= one_next[hdr_pick];
        hdr_two[index] <= two_next[hdr_pick];
        data_room[index] <= room[data_pick];
      end
    end
  end

  // own credits allocated, counted from the link's start
  logic [7:0] freed_hdr_base [3];
  logic [11:0] freed_data_base [3];
  logic [7:0] config_hdr;
  logic [11:0] config_data;
  logic [7:0] alloc_hdr [3];
  logic [11:0] alloc_data [3];
  logic [7:0] sent_hdr [3];
  logic [11:0] sent_data [3];
  logic [3:0] changed;

  always_ff @(posedge clk) begin
    if (rst || inactive) begin
      config_hdr <= '0;
      config_data <= '0;
    end else if (cfg_credit_return) begin
      config_hdr <= config_hdr + 8'd1;
      config_data <= config_data + 12'(cfg_credit_data);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      logic [7:0] extra_hdr;
      logic [11:0] extra_data;
      extra_hdr = index == 0 ? config_hdr : 8'd0;
      extra_data = index == 0 ? config_data : 12'd0;
      if (rst || inactive) begin
        freed_hdr_base[index] <= rx_hdr_freed[8*index +: 8];
        freed_data_base[index] <= rx_data_freed[12*index +: 12];
        alloc_hdr[index] <= 8'(HDR_CREDITS);
        alloc_data[index] <= advertised_data(index);
      end else begin
        alloc_hdr[index] <= 8'(HDR_CREDITS) + rx_hdr_freed[8*index +: 8] - freed_hdr_base[index] + extra_hdr;
        alloc_data[index] <= advertised_data(index) + rx_data_freed[12*index +: 12] - freed_data_base[index]
                             + extra_data;
      end
    end
  end

  always_comb begin
    changed[3] = 1'b0;
    for (int index = 0; index < 3; index++) begin
      changed[index] = alloc_hdr[index] != sent_hdr[index] || alloc_data[index] != sent_data[index];
    end
  end

  // InitFC1, InitFC2, then UpdateFC on change or when a class is due
  typedef enum logic [1:0] {
    FC_IDLE,
    FC_SEND_INIT1,
    FC_SEND_INIT2,
    FC_RUN
  } fc_state_t;

  fc_state_t fc_state;
  logic [1:0] next_class;
  logic next_found;

  // age each class in periods of 2048 cycles
  logic [10:0] period_count;
  logic period_end;
  logic [4:0] class_age [3];
  logic [3:0] refresh_due;
  logic [3:0] refresh_late;
  logic [3:0] wanted;

  assign period_end = &period_count;

  always_ff @(posedge clk) begin
    if (rst || inactive || fc_state != FC_RUN) begin
      period_count <= '0;
    end else begin
      period_count <= period_count + 11'd1;
    end
  end

  // A class is due 16 periods after its last UpdateFC (30,720 to 32,768
  // cycles) and waits behind changed classes. At 20 periods it is late and
  // takes its turn with them, so that steady frees of other classes never
  // hold it past 45,000 cycles.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (rst || inactive || fc_state != FC_RUN) begin
        class_age[index] <= '0;
      end else if (fc_request && fc_taken && fc_class == 2'(index)) begin
        class_age[index] <= '0;
      end else if (period_end && !refresh_late[index]) begin
        class_age[index] <= class_age[index] + 5'd1;
      end
    end
  end

  // mark due and late classes
  always_comb begin
    refresh_due[3] = 1'b0;
    refresh_late[3] = 1'b0;
    for (int index = 0; index < 3; index++) begin
      refresh_due[index] = class_age[index][4];
      refresh_late[index] = class_age[index][4] && class_age[index][2];
    end
  end

  // serve changed and late classes first
  assign wanted = |(changed | refresh_late) ? changed | refresh_late : refresh_due;

  // round robin from the class after the last one sent
  function automatic logic [1:0] following(input logic [1:0] value);
    return value == CLASS_CPL ? CLASS_P : value + 2'd1;
  endfunction

  logic [1:0] class_after;
  logic [1:0] class_later;

  assign class_after = following(fc_class);
  assign class_later = following(class_after);

  always_comb begin
    next_found = 1'b1;
    if (wanted[class_after]) begin
      next_class = class_after;
    end else if (wanted[class_later]) begin
      next_class = class_later;
    end else begin
      next_class = fc_class;
      next_found = wanted[fc_class];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || inactive) begin
      fc_state <= FC_IDLE;
      fc_request <= 1'b0;
      fc_type <= FC_INIT1;
      fc_class <= CLASS_P;
      fc_hdr <= 8'(HDR_CREDITS);
      fc_data <= advertised_data(0);
      fc_init_done <= 1'b0;
      for (int index = 0; index < 3; index++) begin
        sent_hdr[index] <= 8'(HDR_CREDITS);
        sent_data[index] <= advertised_data(index);
      end
    end else begin
      case (fc_state)
        FC_IDLE: begin
          if (link_state == LINK_INIT) begin
            fc_state <= FC_SEND_INIT1;
            fc_request <= 1'b1;
            fc_type <= FC_INIT1;
            fc_class <= CLASS_P;
            fc_hdr <= 8'(HDR_CREDITS);
            fc_data <= advertised_data(0);
          end
        end
        FC_SEND_INIT1, FC_SEND_INIT2: begin
          if (fc_taken) begin
            if (fc_class == CLASS_CPL) begin
              fc_class <= CLASS_P;
              fc_data <= advertised_data(0);
              if (fc_state == FC_SEND_INIT1 && limit_known == 3'b111) begin
                fc_state <= FC_SEND_INIT2;
                fc_type <= FC_INIT2;
              end else if (fc_state == FC_SEND_INIT2 && init2_seen) begin
                fc_state <= FC_RUN;
                fc_request <= 1'b0;
                fc_init_done <= 1'b1;
              end
            end else begin
              fc_class <= fc_class + 2'd1;
              fc_data <= fc_class == CLASS_P ? advertised_data(1) : advertised_data(2);
            end
          end
        end
        default: begin
          // Hold a waiting UpdateFC until fc_taken, so that the total recorded
          // as sent is the one built. A newer total follows in its own UpdateFC.
          if (fc_request) begin
            if (fc_taken) begin
              fc_request <= 1'b0;
              sent_hdr[fc_class] <= fc_hdr;
              sent_data[fc_class] <= fc_data;
            end
          end else if (next_found) begin
            fc_request <= 1'b1;
            fc_type <= FC_UPDATE;
            fc_class <= next_class;
            case (next_class)
              CLASS_P: begin
                fc_hdr <= alloc_hdr[0];
                fc_data <= alloc_data[0];
              end
              CLASS_NP: begin
                fc_hdr <= alloc_hdr[1];
                fc_data <= alloc_data[1];
              end
              default: begin
                fc_hdr <= alloc_hdr[2];
                fc_data <= alloc_data[2];
              end
            endcase
          end
        end
      endcase
    end
  end

endmodule

// =============================================================================
// sgl_tb_pkg.sv         Stimulus, records and SGL builder of the bench
// =============================================================================

package sgl_tb_pkg;

  import sgl_pkg::*;
  import sgl_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // The bench draws from its own generator rather than $urandom, so that a run
  // repeats exactly for a seed.

  class sgl_random;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function longint unsigned range(longint unsigned low, longint unsigned high);
      if (high <= low) begin
        return low;
      end
      return low + (next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  class sgl_tb_segment;
    bit [DESC_W-1:0] descriptors [$];
    bit [3:0]        pointer_kind;
    bit              has_pointer;
    int              pointer_position;
    bit [63:0]       pointer_address_change;
    bit              pointer_length_given;
    bit [31:0]       pointer_length;
    bit [3:0]        pointer_subtype;
    bit              near_page_end;
    bit              shifted;
    int              cut;
    bit              cut_final;
    bit              fixed;
    bit [63:0]       address;

    function new();
      shifted   = 1'b0;
      cut       = -1;
      cut_final = 1'b0;
      fixed     = 1'b0;
    endfunction
  endclass

  class sgl_tb_command;

    int              id;
    string           name;
    bit [CMD_W-1:0]  bits;
    bit [7:0]        tag;
    int              slice;
    bit [7:0]        function_number;
    bit              write;
    sgl_prediction   prediction;
    int              next;
    sgl_segment_t    regions [$];
    int              translations_left [bit [59:0]];
    bit              words_read [bit [59:0]];

    // Life in the bench
    bit              has_tag;
    bit              accepted;
    bit              ended;
    longint          accept_cycle;
    longint          end_cycle;
    int              reads;
    int              translation_requests;
    longint          first_translation_cycle;

    // Held returns for directed cases
    bit [63:0]       hold_reads_from;
    bit              hold_pages [bit [51:0]];
    bit              hold_all_pages;

    function new();
      hold_reads_from         = '1;
      first_translation_cycle = -1;
    endfunction

    function void set_tag(bit [7:0] value);
      tag = value;
      bits[CMD_TAG_LSB +: TAG_W] = value;
      foreach (prediction.requests[i]) begin
        prediction.requests[i].tag = value;
      end
      has_tag = 1'b1;
    endfunction

    // Reads cover whole 16-byte words, so a segment at 8 mod 16 owns the
    // words that hold its first and last 8 bytes
    function bit owns_read(bit [63:0] address, longint unsigned bytes);
      bit [63:0] first;
      bit [63:0] after;
      foreach (regions[i]) begin
        first = regions[i].address & ~64'hF;
        after = (regions[i].address + regions[i].bytes + 15) & ~64'hF;
        if (address >= first && address + bytes <= after) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

  class sgl_tb_read;
    bit [7:0]       tag;
    bit [63:0]      address;
    int             count;
    int             beat;
    longint         ready_cycle;
    sgl_tb_command  owner;
    bit             held;
  endclass

  class sgl_tb_translation;
    bit [7:0]       tag;
    bit [7:0]       function_number;
    bit [51:0]      page;
    longint         ready_cycle;
    sgl_tb_command  owner;
    bit             held;
  endclass

  // ---------------------------------------------------------------------------
  // Random SGL shape
  // ---------------------------------------------------------------------------

  typedef struct {
    int inline_percent;
    int max_segments;
    int max_descriptors;
    int bucket_percent;
    int zero_percent;
    int error_percent;
    int write_percent;
    int page_data_percent;
    int near_page_end_percent;
    int shift_percent;
    int cut_final_percent;
  } sgl_tb_shape_t;

  // ---------------------------------------------------------------------------
  // SGL builder
  // ---------------------------------------------------------------------------
  // A command is staged as a list of segments. Pointers are added when the
  // segments get their addresses, and each segment starts on a fresh page of
  // its own, so a command never reads another command's memory.

  class sgl_tb_builder;

    sgl_host_memory     host;
    sgl_translation_map map;
    sgl_reference       reference;
    sgl_random          random;

    bit [63:0]          next_page;
    int                 commands;
    bit                 shifted_streams;

    // Staged command
    sgl_tb_segment      staged [$];
    bit [DESC_W-1:0]    staged_inline;
    bit                 staged_direct;
    bit [3:0]           staged_inline_subtype;
    bit [63:0]          staged_inline_change;
    bit                 staged_inline_length_given;
    bit [31:0]          staged_inline_length;
    sgl_segment_t       extra_regions [$];

    function new(sgl_random random);
      this.random = random;
      host        = new();
      map         = new();
      reference   = new(host, map);
      next_page       = 64'h8000_0012_3400_0000 >> 12;
      commands        = 0;
      shifted_streams = 1'b0;
    endfunction

    // Staging
    function void start();
      staged.delete();
      extra_regions.delete();
      staged_direct              = 1'b0;
      staged_inline_subtype      = 4'h0;
      staged_inline_change       = '0;
      staged_inline_length_given = 1'b0;
    endfunction

    function void direct(bit [DESC_W-1:0] descriptor);
      staged_direct = 1'b1;
      staged_inline = descriptor;
    endfunction

    function sgl_tb_segment segment(bit near_page_end = 1'b0);
      sgl_tb_segment added;
      added                  = new();
      added.near_page_end    = near_page_end;
      added.pointer_position = -1;
      if (staged.size() != 0) begin
        staged[staged.size() - 1].has_pointer  = 1'b1;
        staged[staged.size() - 1].pointer_kind = SGL_LAST_SEGMENT;
        if (staged.size() > 1) begin
          staged[staged.size() - 2].pointer_kind = SGL_SEGMENT;
        end
      end
      staged.push_back(added);
      return added;
    endfunction

    function void add(bit [DESC_W-1:0] descriptor);
      staged[staged.size() - 1].descriptors.push_back(descriptor);
    endfunction

    // A segment at 8 mod 16 whose descriptor number cut is given ends that
    // descriptor 8 bytes into the next page
    function bit [63:0] allocate(int bytes, bit near_page_end, bit shifted = 1'b0, int cut = -1);
      bit [63:0] address;
      int        start;
      int        pages;
      if (shifted && cut >= 0) begin
        start = 4096 - 16 * cut - 8;
      end else begin
        start = 16 * int'(random.range(0, 255));
        if (near_page_end && bytes > 16) begin
          start = 4096 - 16 * int'(random.range(1, (bytes / 16) - 1 > 15 ? 15 : (bytes / 16) - 1));
        end else if (random.chance(30)) begin
          start = 0;
        end
        if (shifted) begin
          start = start + 8;
        end
      end
      pages     = (start + bytes + 4095) / 4096;
      address   = (next_page << 12) + start;
      next_page = next_page + pages + 1;
      return address;
    endfunction

    // Addresses, pointers and the memory image
    function sgl_tb_command finish(int slice, bit write, bit [7:0] function_number, string name = "");
      sgl_tb_command   command;
      bit [DESC_W-1:0] pointer;
      bit [DESC_W-1:0] inline_descriptor;
      bit [63:0]       address;
      int              count;
      bit [15:0]       sqid;

      command = new();
      command.id              = commands;
      command.name            = name;
      command.slice           = slice;
      command.function_number = function_number;
      command.write           = write;
      commands++;

      // Segment addresses
      foreach (staged[i]) begin
        count = staged[i].descriptors.size() + (staged[i].has_pointer ? 1 : 0);
        if (staged[i].cut_final) begin
          staged[i].cut = count - 1;
        end
        if (!staged[i].fixed) begin
          staged[i].address = allocate(16 * count, staged[i].near_page_end, staged[i].shifted, staged[i].cut);
        end
      end

      // Pointers and memory
      foreach (staged[i]) begin
        if (staged[i].has_pointer) begin
          count   = staged[i + 1].descriptors.size() + (staged[i + 1].has_pointer ? 1 : 0);
          address = staged[i + 1].address + staged[i].pointer_address_change;
          pointer = noise(sgl_descriptor(staged[i].pointer_kind, address,
                                         staged[i].pointer_length_given ? staged[i].pointer_length : 16 * count,
                                         staged[i].pointer_subtype));
          if (staged[i].pointer_position < 0 || staged[i].pointer_position >= staged[i].descriptors.size()) begin
            staged[i].descriptors.push_back(pointer);
          end else begin
            staged[i].descriptors.insert(staged[i].pointer_position, pointer);
          end
        end
        foreach (staged[i].descriptors[j]) begin
          host.write(staged[i].address + 16 * j, staged[i].descriptors[j]);
        end

        // Other data in the 8 bytes either side of a segment at 8 mod 16
        if (staged[i].address[3]) begin
          host.write_qword(staged[i].address - 8, random.next());
          host.write_qword(staged[i].address + 16 * staged[i].descriptors.size(), random.next());
        end
        command.regions.push_back('{staged[i].address, 16 * staged[i].descriptors.size()});
      end
      foreach (extra_regions[i]) begin
        command.regions.push_back(extra_regions[i]);
      end

      // Inline descriptor
      if (staged_direct) begin
        inline_descriptor = staged_inline;
      end else begin
        count = staged[0].descriptors.size();
        inline_descriptor = sgl_descriptor(staged.size() == 1 ? SGL_LAST_SEGMENT : SGL_SEGMENT,
                                           staged[0].address + staged_inline_change,
                                           staged_inline_length_given ? staged_inline_length : 16 * count,
                                           staged_inline_subtype);
      end

      sqid = 16'(random.range(0, 8191) * 8 + slice);
      command.bits       = sgl_command(inline_descriptor, write, 8'h00, sqid, function_number);
      if (random.chance(25)) begin
        command.bits[119:97] = 23'(random.next());
      end
      command.prediction = reference.predict(command.bits);
      foreach (command.prediction.translations[i]) begin
        if (command.translations_left.exists(command.prediction.translations[i])) begin
          command.translations_left[command.prediction.translations[i]]++;
        end else begin
          command.translations_left[command.prediction.translations[i]] = 1;
        end
      end
      start();
      return command;
    endfunction

    // A readable segment that no pointer of the list reaches by rule
    function bit [63:0] spare_segment(int descriptors);
      bit [63:0] address;
      address = allocate(16 * descriptors, 1'b0);
      for (int i = 0; i < descriptors; i++) begin
        host.write(address + 16 * i, sgl_descriptor(SGL_DATA_BLOCK, random_data_address(), 32'(random.range(1, 512))));
      end
      extra_regions.push_back('{address, 16 * descriptors});
      return address;
    endfunction

    // An address change that breaks the 8-byte alignment of a pointer
    function bit [63:0] misalignment();
      longint unsigned change;
      change = random.range(1, 14);
      return 64'(change < 8 ? change : change + 1);
    endfunction

    // Reserved bits 119:96 carry noise in some descriptors, since the decoder ignores them
    function bit [DESC_W-1:0] noise(bit [DESC_W-1:0] descriptor);
      if (random.chance(25)) begin
        descriptor[119:96] = 24'(random.next());
      end
      return descriptor;
    endfunction

    // -------------------------------------------------------------------------
    // Data addresses
    // -------------------------------------------------------------------------

    function bit [63:0] random_page_address();
      bit [63:0] address;
      address       = random.next();
      address[11:0] = 12'h000;
      return address;
    endfunction

    function bit [63:0] random_data_address();
      return random.next();
    endfunction

    // -------------------------------------------------------------------------
    // Streaming list of whole, aligned 4 KiB data blocks
    // -------------------------------------------------------------------------

    function sgl_tb_command stream(int slice, int segments, int blocks, bit [7:0] function_number);
      bit [63:0] address;
      start();
      address = random_page_address();
      for (int s = 0; s < segments; s++) begin
        sgl_tb_segment added;
        added         = segment();
        added.shifted = shifted_streams;
        for (int b = 0; b < blocks; b++) begin
          add(sgl_descriptor(SGL_DATA_BLOCK, address, 32'h1000));
          address = address + 64'h1000;
        end
      end
      return finish(slice, random.chance(50), function_number, "stream");
    endfunction

    // -------------------------------------------------------------------------
    // Random list
    // -------------------------------------------------------------------------

    function bit [DESC_W-1:0] random_leaf(sgl_tb_shape_t shape, bit write);
      bit [63:0] address;
      bit [31:0] length;
      int        pick;
      if (random.chance(shape.bucket_percent)) begin
        length = 32'(random.range(1, 8192));
        if (write && random.chance(20)) begin
          length = 0;
        end
        return noise(sgl_descriptor(SGL_BIT_BUCKET, random.chance(50) ? 64'h0 : random.next(), length));
      end
      if (random.chance(shape.zero_percent)) begin
        return sgl_descriptor(SGL_DATA_BLOCK, random_data_address(), 32'h0);
      end
      if (random.chance(shape.page_data_percent)) begin
        return sgl_descriptor(SGL_DATA_BLOCK, random_page_address(), 32'h1000);
      end
      pick    = int'(random.range(0, 9));
      address = random_data_address();
      if (pick < 3) begin
        length = 32'(random.range(1, 64));
      end else if (pick < 7) begin
        length = 32'(random.range(1, 4096));
      end else if (pick < 9) begin
        length = 32'(random.range(4097, 12288));
      end else begin
        length = 32'h1000 - address[11:0];
      end
      return noise(sgl_descriptor(SGL_DATA_BLOCK, address, length));
    endfunction

    function sgl_tb_command random_command(int slice, sgl_tb_shape_t shape, bit [7:0] function_number);
      sgl_tb_command command;
      sgl_tb_segment chosen;
      bit            write;
      int            segments;
      int            count;
      int            kind;
      int            index;
      int            tries;

      for (tries = 0; tries < 20; tries++) begin
        start();
        write = random.chance(shape.write_percent);
        kind  = random.chance(shape.error_percent) ? int'(random.range(0, 7)) : -1;
        if (kind == 6) begin
          write = 1'b0;
        end

        // Shape of the chain
        if (random.chance(shape.inline_percent)) begin
          direct(random_leaf(shape, write));
        end else begin
          segments = int'(random.range(1, shape.max_segments));
          for (int s = 0; s < segments; s++) begin
            chosen = segment(random.chance(shape.near_page_end_percent));
            if (shape.shift_percent != 0 && random.chance(shape.shift_percent)) begin
              chosen.shifted   = 1'b1;
              chosen.cut_final = random.chance(shape.cut_final_percent);
            end
            count = int'(random.range(s == segments - 1 ? 1 : 0, shape.max_descriptors));
            for (int d = 0; d < count; d++) begin
              add(random_leaf(shape, write));
            end
          end
        end

        // At most one injected error
        if (kind >= 0) begin
          if (staged_direct) begin
            case (kind)
              0, 2, 3, 4: staged_inline[DESC_TYPE_LSB +: 4] = 4'(random.range(4, 15));
              1:          staged_inline[DESC_SUB_LSB +: 4]  = 4'(random.range(1, 15));
              5:          staged_inline = sgl_descriptor(SGL_SEGMENT, random_page_address() + 16 * random.range(0, 8) + misalignment(), 32);
              6:          staged_inline = sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 32'(random.range(64'h100_0001, 64'h200_0000)));
              default:    staged_inline = sgl_descriptor(SGL_DATA_BLOCK, inject_fault(function_number), 32'(random.range(1, 9000)));
            endcase
          end else begin
            index  = int'(random.range(0, staged.size() - 1));
            chosen = staged[index];
            case (kind)
              0: begin
                if (chosen.descriptors.size() != 0) begin
                  index = int'(random.range(0, chosen.descriptors.size() - 1));
                  chosen.descriptors[index][DESC_TYPE_LSB +: 4] = 4'(random.range(4, 15));
                end else begin
                  staged_inline_subtype = 4'(random.range(1, 15));
                end
              end
              1: begin
                if (chosen.has_pointer && random.chance(50)) begin
                  chosen.pointer_subtype = 4'(random.range(1, 15));
                end else if (chosen.descriptors.size() != 0) begin
                  index = int'(random.range(0, chosen.descriptors.size() - 1));
                  chosen.descriptors[index][DESC_SUB_LSB +: 4] = 4'(random.range(1, 15));
                end else begin
                  staged_inline_subtype = 4'(random.range(1, 15));
                end
              end
              2: begin
                if (chosen.has_pointer && chosen.descriptors.size() != 0) begin
                  chosen.pointer_position = int'(random.range(0, chosen.descriptors.size() - 1));
                end else begin
                  chosen = staged[staged.size() - 1];
                  chosen.descriptors.insert(int'(random.range(0, chosen.descriptors.size())),
                                            sgl_descriptor(random.chance(50) ? SGL_SEGMENT : SGL_LAST_SEGMENT,
                                                           spare_segment(4), 64));
                end
              end
              3: begin
                chosen = staged[staged.size() - 1];
                chosen.descriptors.push_back(sgl_descriptor(random.chance(50) ? SGL_SEGMENT : SGL_LAST_SEGMENT,
                                                            spare_segment(3), 48));
              end
              4: begin
                if (staged.size() > 1) begin
                  staged[0].has_pointer = 1'b0;
                  staged[0].descriptors.push_back(random_leaf(shape, write));
                end else begin
                  staged_inline_change = misalignment();
                end
              end
              5: begin
                case (random.range(0, 2))
                  0: begin
                    if (chosen.has_pointer) begin
                      chosen.pointer_address_change = misalignment();
                    end else begin
                      staged_inline_change = misalignment();
                    end
                  end
                  1: begin
                    if (chosen.has_pointer) begin
                      chosen.pointer_length_given = 1'b1;
                      chosen.pointer_length       = 0;
                    end else begin
                      staged_inline_length_given = 1'b1;
                      staged_inline_length       = 0;
                    end
                  end
                  default: begin
                    if (chosen.has_pointer) begin
                      chosen.pointer_length_given = 1'b1;
                      chosen.pointer_length       = 32'(16 * random.range(1, 4) + random.range(1, 15));
                    end else begin
                      staged_inline_length_given = 1'b1;
                      staged_inline_length       = 32'(16 * random.range(1, 4) + random.range(1, 15));
                    end
                  end
                endcase
              end
              6: begin
                write = 1'b0;
                chosen = staged[staged.size() - 1];
                chosen.descriptors.insert(int'(random.range(0, chosen.descriptors.size())),
                                          sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 32'(random.range(64'hFF_0000, 64'h100_0000))));
                chosen.descriptors.insert(chosen.descriptors.size(),
                                          sgl_descriptor(SGL_DATA_BLOCK, random_data_address(), 32'(random.range(4096, 70000))));
              end
              default: begin
                chosen = staged[staged.size() - 1];
                chosen.descriptors.insert(int'(random.range(0, chosen.descriptors.size())),
                                          sgl_descriptor(SGL_DATA_BLOCK, inject_fault(function_number), 32'(random.range(1, 9000))));
              end
            endcase
          end
        end

        command = finish(slice, write, function_number, "random");
        if (!command.prediction.unrepresentable && !command.prediction.unwritten &&
            command.prediction.requests.size() < 600) begin
          return command;
        end
      end
      $fatal(1, "builder: no representable random list after %0d tries", tries);
      return command;
    endfunction

    // A fresh data address whose page faults in the given function
    function bit [63:0] inject_fault(bit [7:0] function_number);
      bit [63:0] address;
      address = random_data_address();
      map.fault(function_number, address[63:12], 8'(random.range(1, 255)));
      return address;
    endfunction

  endclass

endpackage

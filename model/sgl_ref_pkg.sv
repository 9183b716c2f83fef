// =============================================================================
// sgl_ref_pkg.sv        Reference model of the SGL walker
// =============================================================================

package sgl_ref_pkg;

  import sgl_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and field values
  // ---------------------------------------------------------------------------

  localparam longint unsigned COMMAND_BYTES = 64'h0100_0000;
  localparam longint unsigned PAGE_BYTES    = 64'h0000_1000;
  localparam int              CHAIN_LIMIT   = 1 << 20;

  // ---------------------------------------------------------------------------
  // DMA segment request
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [63:0] address;
    bit [24:0] length;
    bit [23:0] offset;
    bit [7:0]  tag;
    bit        last;
    bit        error;
    bit        bucket;
  } sgl_request_t;

  function automatic bit [DMA_W-1:0] sgl_pack_request(sgl_request_t request);
    bit [DMA_W-1:0] data;
    data = '0;
    data[DMA_ADDR_LSB +: 64]         = request.address;
    data[DMA_LEN_LSB +: LENGTH_W]    = request.length;
    data[DMA_OFFSET_LSB +: OFFSET_W] = request.offset;
    data[DMA_TAG_LSB +: TAG_W]       = request.tag;
    data[DMA_LAST_BIT]               = request.last;
    data[DMA_ERROR_BIT]              = request.error;
    data[DMA_BUCKET_BIT]             = request.bucket;
    return data;
  endfunction

  function automatic sgl_request_t sgl_unpack_request(bit [DMA_W-1:0] data);
    sgl_request_t request;
    request.address = data[DMA_ADDR_LSB +: 64];
    request.length  = data[DMA_LEN_LSB +: LENGTH_W];
    request.offset  = data[DMA_OFFSET_LSB +: OFFSET_W];
    request.tag     = data[DMA_TAG_LSB +: TAG_W];
    request.last    = data[DMA_LAST_BIT];
    request.error   = data[DMA_ERROR_BIT];
    request.bucket  = data[DMA_BUCKET_BIT];
    return request;
  endfunction

  function automatic string sgl_request_text(sgl_request_t request);
    return $sformatf("tag %02h offset %06h length %07h address %016h last %0d error %0d bucket %0d",
                     request.tag, request.offset, request.length, request.address,
                     request.last, request.error, request.bucket);
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors and commands
  // ---------------------------------------------------------------------------

  function automatic bit [DESC_W-1:0] sgl_descriptor(bit [3:0]  kind,
                                                     bit [63:0] address,
                                                     bit [31:0] length,
                                                     bit [3:0]  subtype = 4'h0);
    bit [DESC_W-1:0] descriptor;
    descriptor = '0;
    descriptor[DESC_ADDR_LSB +: 64]        = address;
    descriptor[DESC_LEN_LSB +: DESC_LEN_W] = length;
    descriptor[DESC_SUB_LSB +: 4]          = subtype;
    descriptor[DESC_TYPE_LSB +: 4]         = kind;
    return descriptor;
  endfunction

  function automatic bit [CMD_W-1:0] sgl_command(bit [DESC_W-1:0] descriptor,
                                                 bit              write,
                                                 bit [7:0]        tag,
                                                 bit [15:0]       sqid,
                                                 bit [7:0]        function_number);
    bit [CMD_W-1:0] command;
    command = '0;
    command[CMD_DESC_LSB +: DESC_W] = descriptor;
    command[CMD_WRITE_BIT]          = write;
    command[CMD_TAG_LSB +: TAG_W]   = tag;
    command[CMD_SQID_LSB +: 16]     = sqid;
    command[CMD_FUNC_LSB +: 8]      = function_number;
    return command;
  endfunction

  // ---------------------------------------------------------------------------
  // Host memory holding the SGL segments
  // ---------------------------------------------------------------------------
  // Memory is kept in 8-byte words by address bits 63:3, since a segment need
  // only be 8-byte aligned. A word that was never written reads as zero in
  // the low half of a descriptor and as type 15 in the high half, so the
  // model ends a chain that reaches it with an error.

  class sgl_host_memory;

    bit [63:0] qwords [bit [60:0]];

    function void write(bit [63:0] address, bit [DESC_W-1:0] descriptor);
      qwords[address[63:3]]     = descriptor[63:0];
      qwords[address[63:3] + 1] = descriptor[127:64];
    endfunction

    function void write_qword(bit [63:0] address, bit [63:0] value);
      qwords[address[63:3]] = value;
    endfunction

    function bit holds(bit [63:0] address);
      return qwords.exists(address[63:3]) && qwords.exists(address[63:3] + 1);
    endfunction

    function bit [DESC_W-1:0] read(bit [63:0] address);
      bit [DESC_W-1:0] descriptor;
      descriptor = sgl_descriptor(4'hF, 64'h0, 32'h0);
      if (qwords.exists(address[63:3])) begin
        descriptor[63:0] = qwords[address[63:3]];
      end
      if (qwords.exists(address[63:3] + 1)) begin
        descriptor[127:64] = qwords[address[63:3] + 1];
      end
      return descriptor;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Translation map
  // ---------------------------------------------------------------------------
  // Each function has its own map. A page translates by an odd multiplier and
  // an offset per function, so distinct pages of one function never share a
  // translated page. Faults are listed by {function, page}.

  class sgl_translation_map;

    bit [7:0] faults [bit [59:0]];

    function bit [59:0] key(bit [7:0] function_number, bit [51:0] page);
      return {function_number, page};
    endfunction

    function bit [51:0] page(bit [7:0] function_number, bit [51:0] virtual_page);
      bit [63:0] product;
      product = {12'h0, virtual_page} * 64'h0000_9E37_79B9_7F4B;
      return product[51:0] + {4'h0, function_number, 40'h51_7CC1_B727} + 52'h1;
    endfunction

    function bit [7:0] status(bit [7:0] function_number, bit [51:0] virtual_page);
      if (faults.exists(key(function_number, virtual_page))) begin
        return faults[key(function_number, virtual_page)];
      end
      return 8'h00;
    endfunction

    function void fault(bit [7:0] function_number, bit [51:0] virtual_page, bit [7:0] value);
      faults[key(function_number, virtual_page)] = value;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Prediction of one command
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [63:0] address;
    bit [31:0] bytes;
  } sgl_segment_t;

  class sgl_prediction;

    // Released requests in offset order
    sgl_request_t requests [$];

    // Translations the decoder may ask for before it stops, as {function, page}
    bit [59:0]    translations [$];

    // Segments the chain visits
    sgl_segment_t segments [$];

    bit              error;
    longint unsigned error_offset;
    longint unsigned total_bytes;
    int              data_pieces;
    int              bucket_pieces;

    // An offset of 2^24 or more cannot be carried by the 24-bit field
    bit              unrepresentable;

    // The chain read a word that the memory never held
    bit              unwritten;

  endclass

  class sgl_reference;

    sgl_host_memory     host;
    sgl_translation_map map;

    function new(sgl_host_memory host, sgl_translation_map map);
      this.host = host;
      this.map  = map;
    endfunction

    // Pieces are collected with their offsets, and the error point is the
    // lowest offset of a decode error or a faulting piece.
    function sgl_prediction predict(bit [CMD_W-1:0] command);
      sgl_prediction   result;
      sgl_request_t    pieces [$];
      sgl_request_t    request;
      bit [DESC_W-1:0] descriptor;
      bit [7:0]        tag;
      bit [7:0]        function_number;
      bit              write;
      bit [3:0]        kind;
      bit [3:0]        subtype;
      bit [63:0]       address;
      bit [31:0]       length;
      longint unsigned offset;
      longint unsigned bytes;
      longint unsigned piece_length;
      longint unsigned fault_offset;
      bit              fault_seen;
      bit              decode_error;
      longint unsigned decode_offset;
      bit              inline_descriptor;
      bit              in_last_segment;
      bit [63:0]       segment_address;
      longint unsigned segment_count;
      longint unsigned index;
      bit              final_of_segment;
      bit              final_of_command;
      bit              done;
      int              steps;

      result = new();
      tag             = command[CMD_TAG_LSB +: TAG_W];
      function_number = command[CMD_FUNC_LSB +: 8];
      write           = command[CMD_WRITE_BIT];

      offset            = 0;
      fault_seen        = 1'b0;
      fault_offset      = 0;
      decode_error      = 1'b0;
      decode_offset     = 0;
      inline_descriptor = 1'b1;
      in_last_segment   = 1'b0;
      segment_address   = '0;
      segment_count     = 1;
      index             = 0;
      done              = 1'b0;
      steps             = 0;
      descriptor        = command[CMD_DESC_LSB +: DESC_W];

      while (!done) begin
        if (!inline_descriptor) begin
          if (!host.holds(segment_address + 16 * index)) begin
            result.unwritten = 1'b1;
          end
          descriptor = host.read(segment_address + 16 * index);
        end
        kind             = descriptor[DESC_TYPE_LSB +: 4];
        subtype          = descriptor[DESC_SUB_LSB +: 4];
        address          = descriptor[DESC_ADDR_LSB +: 64];
        length           = descriptor[DESC_LEN_LSB +: DESC_LEN_W];
        final_of_segment = (index == segment_count - 1);
        final_of_command = inline_descriptor || (in_last_segment && final_of_segment);
        steps++;

        // Type and subtype
        if (kind > SGL_LAST_SEGMENT || subtype != 4'h0 || steps > CHAIN_LIMIT) begin
          decode_error  = 1'b1;
          decode_offset = offset;
        end

        // Data block or bit bucket
        else if (kind == SGL_DATA_BLOCK || kind == SGL_BIT_BUCKET) begin
          if (!inline_descriptor && !in_last_segment && final_of_segment) begin
            decode_error  = 1'b1;
            decode_offset = offset;
          end else begin
            bytes = length;
            if (kind == SGL_BIT_BUCKET && write) begin
              bytes = 0;
            end

            if (bytes == 0) begin
              if (final_of_command) begin
                request         = '{default: '0};
                request.offset  = offset;
                request.tag     = tag;
                request.bucket  = 1'b1;
                pieces.push_back(request);
                if (offset >= COMMAND_BYTES) begin
                  result.unrepresentable = 1'b1;
                end
              end
            end else if (kind == SGL_BIT_BUCKET) begin
              if (offset + bytes > COMMAND_BYTES) begin
                decode_error  = 1'b1;
                decode_offset = offset;
              end else begin
                request         = '{default: '0};
                request.length  = bytes;
                request.offset  = offset;
                request.tag     = tag;
                request.bucket  = 1'b1;
                pieces.push_back(request);
                result.bucket_pieces++;
                offset += bytes;
              end
            end else begin
              while (bytes != 0 && !decode_error) begin
                piece_length = PAGE_BYTES - address[11:0];
                if (piece_length > bytes) begin
                  piece_length = bytes;
                end
                if (offset + piece_length > COMMAND_BYTES) begin
                  decode_error  = 1'b1;
                  decode_offset = offset;
                end else begin
                  request         = '{default: '0};
                  request.address = {map.page(function_number, address[63:12]), address[11:0]};
                  request.length  = piece_length;
                  request.offset  = offset;
                  request.tag     = tag;
                  pieces.push_back(request);
                  result.translations.push_back(map.key(function_number, address[63:12]));
                  result.data_pieces++;
                  if (!fault_seen && map.status(function_number, address[63:12]) != 8'h00) begin
                    fault_seen   = 1'b1;
                    fault_offset = offset;
                  end
                  offset  += piece_length;
                  address += piece_length;
                  bytes   -= piece_length;
                end
              end
            end
          end
        end

        // Segment or last segment pointer
        else begin
          if (!inline_descriptor && (in_last_segment || !final_of_segment)) begin
            decode_error  = 1'b1;
            decode_offset = offset;
          end else if (address[2:0] != 3'h0 || length == 0 || length[3:0] != 4'h0) begin
            decode_error  = 1'b1;
            decode_offset = offset;
          end else begin
            segment_address   = address;
            segment_count     = length / 16;
            index             = 0;
            in_last_segment   = (kind == SGL_LAST_SEGMENT);
            inline_descriptor = 1'b0;
            result.segments.push_back('{address, length});
            continue;
          end
        end

        if (decode_error || final_of_command) begin
          done = 1'b1;
        end
        inline_descriptor = 1'b0;
        index++;
      end

      // Release up to the first error
      result.total_bytes = offset;
      if (fault_seen || decode_error) begin
        result.error        = 1'b1;
        result.error_offset = fault_seen ? fault_offset : decode_offset;
        foreach (pieces[i]) begin
          if (pieces[i].offset < result.error_offset) begin
            result.requests.push_back(pieces[i]);
          end
        end
        request        = '{default: '0};
        request.offset = result.error_offset;
        request.tag    = tag;
        request.last   = 1'b1;
        request.error  = 1'b1;
        result.requests.push_back(request);
        if (result.error_offset >= COMMAND_BYTES) begin
          result.unrepresentable = 1'b1;
        end
      end else begin
        result.requests = pieces;
        result.requests[result.requests.size() - 1].last = 1'b1;
      end

      return result;
    endfunction

  endclass

endpackage

const
  LANES: 2;
  BANKS: 2;
  BEATS: 2;
  TEXELS_PER_LANE: 2;
  TEXELS: LANES * TEXELS_PER_LANE;
  FILLS: 2;
  DEPTH: 2;

type
  lane_t: 0..LANES - 1;
  bank_t: scalarset(BANKS);
  beat_t: 0..BEATS - 1;
  texel_t: 0..TEXELS - 1;
  count_t: 0..TEXELS;
  version_t: 0..FILLS;
  corner_t: enum { waiting, requested, granted, arrived };
  kind_t: enum { grant_message, entry_message };

  message_t: record
    kind: kind_t;
    beat: beat_t;
    value: version_t;
    texel: texel_t;
  end;

  channel_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH - 1] of message_t;
  end;

  request_t: record
    valid: boolean;
    beat: beat_t;
  end;

  lane_state_t: record
    busy: boolean;
    texel: texel_t;
    fetched: 0..TEXELS_PER_LANE;
    request: array [bank_t] of request_t;
    corner: array [bank_t] of array [beat_t] of corner_t;
    oldest: array [bank_t] of version_t;
    queued: 0..TEXELS_PER_LANE;
    queue: array [0..TEXELS_PER_LANE - 1] of texel_t;
  end;

  read_t: record
    valid: boolean;
    lane: lane_t;
    beat: beat_t;
    value: version_t;
    texel: texel_t;
  end;

  bank_state_t: record
    last: lane_t;
    word: version_t;
    grant: read_t;
    channel: array [lane_t] of channel_t;
  end;

var
  lane: array [lane_t] of lane_state_t;
  bank: array [bank_t] of bank_state_t;
  fill_valid: boolean;
  fill_bank: bank_t;
  fills: 0..FILLS;
  sent: array [bank_t] of version_t;
  requests: count_t;
  dispatched: count_t;
  delivered: count_t;

procedure idle_lane(l: lane_t);
begin
  lane[l].busy := false;
  undefine lane[l].texel;
  undefine lane[l].corner;
  undefine lane[l].oldest;
  for b: bank_t do
    lane[l].request[b].valid := false;
    undefine lane[l].request[b].beat;
  end;
end;

procedure send(var channel: channel_t; kind: kind_t; read: read_t);
begin
  assert channel.count < DEPTH "channel overflow";
  channel.slot[channel.count].kind := kind;
  channel.slot[channel.count].beat := read.beat;
  channel.slot[channel.count].value := read.value;
  channel.slot[channel.count].texel := read.texel;
  channel.count := channel.count + 1;
end;

procedure receive(var channel: channel_t; var message: message_t);
begin
  message := channel.slot[0];
  for i := 1 to DEPTH - 1 do
    channel.slot[i - 1] := channel.slot[i];
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[DEPTH - 1];
end;

function response_pending(b: bank_t): boolean;
begin
  for l: lane_t do
    if bank[b].channel[l].count > 0 then
      return true;
    end;
  end;
  return false;
end;

function any_request(b: bank_t): boolean;
begin
  for l: lane_t do
    if lane[l].request[b].valid then
      return true;
    end;
  end;
  return false;
end;

function next_beat(l: lane_t; b: bank_t): 0..BEATS;
begin
  for beat: beat_t do
    if lane[l].corner[b][beat] = waiting then
      return beat;
    end;
  end;
  return BEATS;
end;

function fetched_all(l: lane_t): boolean;
begin
  for b: bank_t do
    for beat: beat_t do
      if lane[l].corner[b][beat] != arrived then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure merge();
var
  l: lane_t;
begin
  while delivered < requests & lane[delivered % LANES].queued > 0 do
    l := delivered % LANES;
    if lane[l].queue[0] != delivered then
      error "texel out of order";
    end;
    for i := 1 to TEXELS_PER_LANE - 1 do
      if i < lane[l].queued then
        lane[l].queue[i - 1] := lane[l].queue[i];
      end;
    end;
    undefine lane[l].queue[TEXELS_PER_LANE - 1];
    lane[l].queued := lane[l].queued - 1;
    delivered := delivered + 1;
  end;
end;

procedure start_job(texels: count_t);
begin
  for l: lane_t do
    idle_lane(l);
    lane[l].fetched := 0;
    lane[l].queued := 0;
    undefine lane[l].queue;
  end;
  for b: bank_t do
    bank[b].word := 0;
    bank[b].grant.valid := false;
    undefine bank[b].grant.lane;
    undefine bank[b].grant.beat;
    undefine bank[b].grant.value;
    undefine bank[b].grant.texel;
    for l: lane_t do
      bank[b].channel[l].count := 0;
      undefine bank[b].channel[l].slot;
    end;
    sent[b] := 0;
  end;
  fill_valid := false;
  undefine fill_bank;
  fills := 0;
  requests := texels;
  dispatched := 0;
  delivered := 0;
end;

ruleset texels: 1..TEXELS do
  startstate "reset"
  begin
    start_job(texels);
    for b: bank_t do
      bank[b].last := LANES - 1;
    end;
  end;
end;

-- fill port
ruleset b: bank_t do
  rule "fill transfer"
    !fill_valid & fills < FILLS
  ==>
  begin
    fill_valid := true;
    fill_bank := b;
    sent[b] := sent[b] + 1;
    fills := fills + 1;
  end;
end;

-- request port and dispatch
rule "dispatch"
  dispatched < requests & !lane[dispatched % LANES].busy
==>
var
  l: lane_t;
begin
  l := dispatched % LANES;
  assert lane[l].fetched * LANES + l = dispatched "dispatch skipped a lane";
  lane[l].busy := true;
  lane[l].texel := dispatched;
  for b: bank_t do
    for beat: beat_t do
      lane[l].corner[b][beat] := waiting;
    end;
    lane[l].oldest[b] := sent[b];
  end;
  dispatched := dispatched + 1;
end;

-- lanes
ruleset l: lane_t do
  ruleset b: bank_t do
    rule "present request"
      lane[l].busy & !lane[l].request[b].valid & next_beat(l, b) < BEATS
    ==>
    var
      beat: beat_t;
    begin
      beat := next_beat(l, b);
      lane[l].request[b].valid := true;
      lane[l].request[b].beat := beat;
      lane[l].corner[b][beat] := requested;
    end;

    rule "receive"
      bank[b].channel[l].count > 0
    ==>
    var
      message: message_t;
    begin
      receive(bank[b].channel[l], message);

      if message.kind = grant_message then
        if !lane[l].request[b].valid then
          error "grant with no request";
        end;
        if message.texel != lane[l].texel then
          error "grant for another texel";
        end;
        if lane[l].corner[b][message.beat] != requested then
          error "second grant";
        end;
        if message.beat != lane[l].request[b].beat then
          error "grant for another beat";
        end;
        lane[l].corner[b][message.beat] := granted;
        lane[l].request[b].valid := false;
        undefine lane[l].request[b].beat;
      else
        if !lane[l].busy then
          error "entry with no texel";
        end;
        if message.texel != lane[l].texel then
          error "entry for another texel";
        end;
        if lane[l].corner[b][message.beat] = arrived then
          error "second entry";
        end;
        if lane[l].corner[b][message.beat] != granted then
          error "entry for a beat not granted";
        end;
        if message.value < lane[l].oldest[b] then
          error "entry older than a fill before the request";
        end;
        if message.value > sent[b] then
          error "entry newer than the fills sent";
        end;
        lane[l].corner[b][message.beat] := arrived;

        -- texel fetched
        if fetched_all(l) then
          assert lane[l].queued < TEXELS_PER_LANE "result queue overflow";
          lane[l].queue[lane[l].queued] := lane[l].texel;
          lane[l].queued := lane[l].queued + 1;
          lane[l].fetched := lane[l].fetched + 1;
          idle_lane(l);
          merge();
        end;
      end;
    end;
  end;
end;

-- bank arbiters
ruleset b: bank_t do
  rule "bank cycle"
    !response_pending(b)
    & (fill_valid & fill_bank = b | bank[b].grant.valid | any_request(b))
  ==>
  var
    previous: read_t;
    candidate: lane_t;
    found: boolean;
  begin
    previous := bank[b].grant;
    bank[b].grant.valid := false;
    undefine bank[b].grant.lane;
    undefine bank[b].grant.beat;
    undefine bank[b].grant.value;
    undefine bank[b].grant.texel;

    if fill_valid & fill_bank = b then
      bank[b].word := bank[b].word + 1;
      fill_valid := false;
      undefine fill_bank;
    else
      found := false;
      for step := 1 to LANES do
        candidate := (bank[b].last + step) % LANES;
        if !found
           & lane[candidate].request[b].valid
           & !(previous.valid & previous.lane = candidate) then
          found := true;
          bank[b].last := candidate;
          bank[b].grant.valid := true;
          bank[b].grant.lane := candidate;
          bank[b].grant.beat := lane[candidate].request[b].beat;
          bank[b].grant.value := bank[b].word;
          bank[b].grant.texel := lane[candidate].texel;
        end;
      end;
    end;

    -- grant and entry of the previous cycle
    if previous.valid then
      send(bank[b].channel[previous.lane], grant_message, previous);
      send(bank[b].channel[previous.lane], entry_message, previous);
    end;
  end;
end;

-- next job, pointers kept
ruleset texels: 1..TEXELS do
  rule "restart"
    delivered = requests & !fill_valid
  ==>
  begin
    for b: bank_t do
      assert !bank[b].grant.valid "grant left after the last texel";
      for l: lane_t do
        assert bank[b].channel[l].count = 0 "message left after the last texel";
      end;
    end;
    start_job(texels);
  end;
end;

invariant "request held until granted"
  forall l: lane_t do
    forall b: bank_t do
      forall beat: beat_t do
        lane[l].busy & lane[l].corner[b][beat] = requested
        ->
        lane[l].request[b].valid & lane[l].request[b].beat = beat
      endforall
    endforall
  endforall;

invariant "requests in beat order"
  forall l: lane_t do
    forall b: bank_t do
      forall beat: beat_t do
        lane[l].busy & beat < BEATS - 1 & lane[l].corner[b][beat + 1] != waiting
        ->
        lane[l].corner[b][beat] = granted | lane[l].corner[b][beat] = arrived
      endforall
    endforall
  endforall;

liveness "every texel leaves"
  delivered = requests;

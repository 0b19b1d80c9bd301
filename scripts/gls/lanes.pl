#!/usr/bin/env perl
# Lane coverage of a readout reference
#
# usage: lanes.pl FROM_PS END_PS BANKS SAMPLES
#
# A readout sends each word's counters lane by lane, bank after bank, so counter n of the
# readouts between FROM_PS and END_PS comes from bank n % BANKS and lane (n / BANKS) % 4. A lane
# selection that takes the wrong lane changes a sample only where the two lanes differ, so every
# pair of lanes of every bank must differ in at least one word.
use strict;
use warnings;

my ($from_ps, $end_ps, $banks, $name) = @ARGV;
die "usage: $0 FROM_PS END_PS BANKS SAMPLES\n" unless defined $name && $banks > 0;

my @counters;
open(my $in, '<', $name) or die "$name: $!\n";
while (my $line = <$in>) {
  my ($channel, $time, $value) = split ' ', $line;
  next unless $channel eq 'ro' && $time >= $from_ps && $time < $end_ps;
  push @counters, hex $value;
}
close $in;

my $word_size = 4 * $banks;
if (@counters == 0 || @counters % $word_size) {
  printf "lanes: %d counters, not a whole number of %d-counter words\n", scalar @counters, $word_size;
  exit 1;
}

# Collect each bank's lanes word by word
my %lane;
for my $n (0 .. $#counters) {
  my $bank = $n % $banks;
  my $lane = int($n / $banks) % 4;
  push @{$lane{$bank}[$lane]}, $counters[$n];
}
my $words = @counters / $word_size;

# Find the pairs of lanes that never differ
my $failed = 0;
for my $bank (0 .. $banks - 1) {
  my @alike;
  for my $first (0 .. 3) {
    for my $second ($first + 1 .. 3) {
      my $differ = grep { $lane{$bank}[$first][$_] != $lane{$bank}[$second][$_] } 0 .. $words - 1;
      push @alike, "$first/$second" unless $differ;
    }
  }
  next unless @alike;
  print "lanes: bank $bank: lanes @alike are equal in all $words words\n";
  $failed++;
}
if ($failed) {
  print "lanes: $failed of $banks banks have lanes that the samples cannot tell apart\n";
  exit 1;
}
printf "lanes: %d counters in %d words, the four lanes of each of %d banks differ in some word\n",
  scalar @counters, $words, $banks;
exit 0;

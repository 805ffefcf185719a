#!/usr/bin/perl
# ----------------------------------------------------------------------------
# equiv_netlist.pl - eqcheck's copy of a netlist without scan_out
# ----------------------------------------------------------------------------
# equiv_netlist.pl NETLIST > COPY
# The reference ties scan_out low, while the stitched netlist drives it from
# the chains, so the port becomes a wire. Every cell stays, the lockup latches
# included.
use strict;
use warnings;

local $/;
my $text = <>;

$text =~ s/(module fgs_tracker\s*\([^;]*?),\s*scan_out\s*\)/$1)/s
    or die "equiv_netlist: no scan_out in the port list\n";
$text =~ s/^\s*output \[15:0\] scan_out;/ wire [15:0] scan_out;/m
    or die "equiv_netlist: no scan_out declaration\n";

print $text;
